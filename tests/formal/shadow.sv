// Original event side with the faulted head freshness kept beside it, and the faulted copy itself for the miter proofs.
module evt_formal_shadow
  import evt_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          msg_in_valid,
  input  logic                          msg_in_head,
  input  logic                          msg_in_class,
  input  logic [127:0]                  msg_in_data,
  input  logic                          mem_rsp_valid,
  input  logic                          mem_rsp_head,
  input  logic [127:0]                  mem_rsp_data,
  input  logic [8:0]                    tile_id,
  input  logic [LANES-1:0]              if_valid,
  input  logic [LANES-1:0][31:0]        if_instr,
  input  logic [LANES-1:0]              dm_gnt,
  input  logic [LANES-1:0][31:0]        dm_rdata,
  input  logic [LANES-1:0]              win_ready
);

  logic             msg_in_ready;
  logic [1:0]       msg_in_credit;
  logic             mem_rsp_ready;
  logic             mem_rsp_credit;

  /* verilator lint_off PINCONNECTEMPTY */
  evt_formal_core u_core (
    .clk (clk), .rst_n (rst_n),
    .msg_in_valid (msg_in_valid), .msg_in_ready (msg_in_ready), .msg_in_head (msg_in_head),
    .msg_in_class (msg_in_class), .msg_in_data (msg_in_data), .msg_in_credit (msg_in_credit),
    .mem_rsp_valid (mem_rsp_valid), .mem_rsp_ready (mem_rsp_ready), .mem_rsp_head (mem_rsp_head),
    .mem_rsp_data (mem_rsp_data), .mem_rsp_credit (mem_rsp_credit),
    .tile_id (tile_id), .bist_rf ('0), .err_set (), .cnt_drop (), .cnt_stale (), .cnt_start (),
    .cnt_retire (), .threads_live (), .bist_fail (),
    .if_req (), .if_pc (), .if_valid (if_valid), .if_instr (if_instr),
    .fill_valid (), .fill_line (), .fill_data (), .head_valid (), .head_entry (),
    .head1_valid (), .head1_entry (), .slot_valid (), .slot_entry (),
    .dm_req (), .dm_we (), .dm_addr (), .dm_wdata (), .dm_size (), .dm_gnt (dm_gnt), .dm_rdata (dm_rdata),
    .generation (), .win_valid (), .win_index (), .win_data (), .win_thread (), .win_ready (win_ready)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  evt_formal_env u_env (
    .clk            (clk),
    .rst_n          (rst_n),
    .msg_in_valid   (msg_in_valid),
    .msg_in_ready   (msg_in_ready),
    .msg_in_head    (msg_in_head),
    .msg_in_class   (msg_in_class),
    .msg_in_data    (msg_in_data),
    .msg_in_credit  (msg_in_credit),
    .mem_rsp_valid  (mem_rsp_valid),
    .mem_rsp_ready  (mem_rsp_ready),
    .mem_rsp_head   (mem_rsp_head),
    .mem_rsp_data   (mem_rsp_data),
    .mem_rsp_credit (mem_rsp_credit)
  );

  // QUEUE AND DISPATCH SIGNALS
  logic [1:0]       from_push;
  logic             pop;
  logic             pop_reserve;
  logic             push_fresh;
  logic [TID_W-1:0] push_thread;
  logic [TID_W-1:0] head_thread;
  logic [1:0]       peek_fresh;
  logic             head_fresh;
  logic [2:0]       take;
  logic             idle_go;

  assign from_push = u_core.u_event_queue.from_push;
  assign pop = u_core.u_event_queue.pop;
  assign pop_reserve = u_core.u_event_queue.pop_reserve;
  assign push_fresh = u_core.u_event_queue.push_fresh;
  assign push_thread = u_core.u_event_queue.push_thread;
  assign head_thread = u_core.u_event_queue.head_thread;
  assign peek_fresh = u_core.u_event_queue.peek_fresh;
  assign head_fresh = u_core.u_event_queue.head_fresh;
  assign take = u_core.u_ingress.take;
  assign idle_go = u_core.u_dispatch.idle_go;

  // FAULTED HEAD FRESHNESS
  // Each flop follows the head freshness of one faulted copy. Every other register of that copy
  // holds the same value as here for as long as the two agree at each idle grant, because the
  // freshness is read only through the load pipeline that such a grant starts.
  logic grant_fresh_next;
  logic class0_push_fresh;
  logic class0_fresh_next;
  logic head_fresh_grant;
  logic head_fresh_class0;
  logic head_fresh_inverted;              // known to be observable, for the failing run

  assign grant_fresh_next = push_fresh;
  assign class0_push_fresh = push_fresh & (take[2] | take[1]);
  assign class0_fresh_next = class0_push_fresh & ~(pop_reserve & (head_thread == push_thread));

  always_ff @(posedge clk) begin
    head_fresh_grant <= pop ? (from_push[1] ? grant_fresh_next : peek_fresh[1])
                            : (from_push[0] ? grant_fresh_next : peek_fresh[0]);
    head_fresh_class0 <= pop ? (from_push[1] ? class0_fresh_next : peek_fresh[1])
                             : (from_push[0] ? class0_fresh_next : peek_fresh[0]);
    head_fresh_inverted <= pop ? (from_push[1] ? ~u_core.u_event_queue.push_fresh_next : peek_fresh[1])
                               : (from_push[0] ? ~u_core.u_event_queue.push_fresh_next : peek_fresh[0]);
  end

  // PROPERTIES
  always_comb begin
    if (rst_n && idle_go) begin
`ifdef CHECK_GRANT
      assert (head_fresh == head_fresh_grant);
`endif
`ifdef CHECK_CLASS0
      assert (head_fresh == head_fresh_class0);
`endif
`ifdef CHECK_INVERTED
      assert (head_fresh == head_fresh_inverted);
`endif
    end
  end

  // INVARIANTS
`ifdef INVARIANTS
  `include "invariants.svh"
`endif

  // FAULTED COPY
  // The copies start from one power-up state, and every register of the faulted copy must match
  // the original, apart from the head freshness, which must match the flop above, and the load
  // pipeline, which must match while it carries a load.
`ifdef FAULTED_COPY
  logic             fault_msg_in_ready;
  logic [1:0]       fault_msg_in_credit;
  logic             fault_mem_rsp_ready;
  logic             fault_mem_rsp_credit;

  /* verilator lint_off PINCONNECTEMPTY */
  evt_formal_core_fault u_fault (
    .clk (clk), .rst_n (rst_n),
    .msg_in_valid (msg_in_valid), .msg_in_ready (fault_msg_in_ready), .msg_in_head (msg_in_head),
    .msg_in_class (msg_in_class), .msg_in_data (msg_in_data), .msg_in_credit (fault_msg_in_credit),
    .mem_rsp_valid (mem_rsp_valid), .mem_rsp_ready (fault_mem_rsp_ready), .mem_rsp_head (mem_rsp_head),
    .mem_rsp_data (mem_rsp_data), .mem_rsp_credit (fault_mem_rsp_credit),
    .tile_id (tile_id), .bist_rf ('0), .err_set (), .cnt_drop (), .cnt_stale (), .cnt_start (),
    .cnt_retire (), .threads_live (), .bist_fail (),
    .if_req (), .if_pc (), .if_valid (if_valid), .if_instr (if_instr),
    .fill_valid (), .fill_line (), .fill_data (), .head_valid (), .head_entry (),
    .head1_valid (), .head1_entry (), .slot_valid (), .slot_entry (),
    .dm_req (), .dm_we (), .dm_addr (), .dm_wdata (), .dm_size (), .dm_gnt (dm_gnt), .dm_rdata (dm_rdata),
    .generation (), .win_valid (), .win_index (), .win_data (), .win_thread (), .win_ready (win_ready)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  logic head_fresh_fault;
  logic first_step = 1'b1;

  always_ff @(posedge clk) begin
    first_step <= 1'b0;
  end

`ifdef CHECK_GRANT
  assign head_fresh_fault = head_fresh_grant;
`else
  assign head_fresh_fault = head_fresh_class0;
`endif

  always_comb begin
    if (first_step) begin
      assume (u_fault.u_event_queue.head_fresh == head_fresh_fault);
      assume (u_fault.u_dispatch.load_stage1_fresh == u_core.u_dispatch.load_stage1_fresh);
      assume (u_fault.u_dispatch.load_stage2_fresh == u_core.u_dispatch.load_stage2_fresh);
    end
    assert (u_fault.u_event_queue.head_fresh == head_fresh_fault);
    if (u_core.u_dispatch.load_stage1_valid) begin
      assert (u_fault.u_dispatch.load_stage1_fresh == u_core.u_dispatch.load_stage1_fresh);
    end
    if (u_core.u_dispatch.load_stage2_valid) begin
      assert (u_fault.u_dispatch.load_stage2_fresh == u_core.u_dispatch.load_stage2_fresh);
    end
    assert ({fault_msg_in_ready, fault_msg_in_credit, fault_mem_rsp_ready, fault_mem_rsp_credit}
            == {msg_in_ready, msg_in_credit, mem_rsp_ready, mem_rsp_credit});
  end

  // SHARED MACROS
  // The script removes the faulted copy's macros and drives their outputs from these, so both
  // copies read one memory. That is exact while the macro inputs of the two copies agree.
  logic [CTX_W-1:0] share_context_rdata;
  logic [7:0]       share_context_bist;
  logic [63:0]      share_event_rdata;
  logic [63:0]      share_operand0_rdata;
  logic [63:0]      share_operand1_rdata;
  logic             share_event_bist;
  logic             share_operand0_bist;
  logic             share_operand1_bist;

  assign share_context_rdata = u_core.u_context_store.rdata;
  assign share_context_bist = u_core.u_context_store.bist_fail;
  assign share_event_rdata = u_core.u_event_queue.u_evq.rdata;
  assign share_operand0_rdata = u_core.u_event_queue.u_opb0.rdata;
  assign share_operand1_rdata = u_core.u_event_queue.u_opb1.rdata;
  assign share_event_bist = u_core.u_event_queue.u_evq.bist_fail;
  assign share_operand0_bist = u_core.u_event_queue.u_opb0.bist_fail;
  assign share_operand1_bist = u_core.u_event_queue.u_opb1.bist_fail;

  always_comb begin
    assert (u_fault.u_context_store.ren == u_core.u_context_store.ren);
    assert (u_fault.u_context_store.wen == u_core.u_context_store.wen);
    if (u_core.u_context_store.ren) begin
      assert (u_fault.u_context_store.raddr == u_core.u_context_store.raddr);
    end
    if (u_core.u_context_store.wen) begin
      assert (u_fault.u_context_store.waddr == u_core.u_context_store.waddr);
      assert (u_fault.u_context_store.wdata == u_core.u_context_store.wdata);
    end
    assert (u_fault.u_event_queue.read_enable == u_core.u_event_queue.read_enable);
    assert (u_fault.u_event_queue.push_valid == u_core.u_event_queue.push_valid);
    if (u_core.u_event_queue.read_enable) begin
      assert (u_fault.u_event_queue.read_ptr == u_core.u_event_queue.read_ptr);
    end
    if (u_core.u_event_queue.push_valid) begin
      assert (u_fault.u_event_queue.write_ptr == u_core.u_event_queue.write_ptr);
      assert (u_fault.u_event_queue.push_word == u_core.u_event_queue.push_word);
      assert (u_fault.u_event_queue.push_operands == u_core.u_event_queue.push_operands);
    end
  end

  `include "registers.svh"
`endif

endmodule
