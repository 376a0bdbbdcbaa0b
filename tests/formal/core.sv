// Event side and lanes of evt_tile, with the fetch, scratchpad, egress, configuration and BIST units cut away.
module evt_formal_core
  import evt_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,             // core reset of the tile

  // MESSAGE IN
  input  logic                          msg_in_valid,
  output logic                          msg_in_ready,
  input  logic                          msg_in_head,
  input  logic                          msg_in_class,
  input  logic [127:0]                  msg_in_data,
  output logic [1:0]                    msg_in_credit,

  // MEMORY RESPONSE
  input  logic                          mem_rsp_valid,
  output logic                          mem_rsp_ready,
  input  logic                          mem_rsp_head,
  input  logic [127:0]                  mem_rsp_data,
  output logic                          mem_rsp_credit,

  // CONFIGURATION AND BIST
  input  logic [8:0]                    tile_id,
  input  bist_bus_t                     bist_rf,
  output logic [ERR_W-1:0]              err_set,
  output logic                          cnt_drop,
  output logic                          cnt_stale,
  output logic [LANES-1:0]              cnt_start,
  output logic [LANES-1:0]              cnt_retire,
  output logic [7:0]                    threads_live,
  output logic [10:0]                   bist_fail,

  // FETCH
  output logic [LANES-1:0]              if_req,
  output logic [LANES-1:0][15:2]        if_pc,
  input  logic [LANES-1:0]              if_valid,
  input  logic [LANES-1:0][31:0]        if_instr,
  output logic                          fill_valid,
  output logic [11:0]                   fill_line,
  output logic [127:0]                  fill_data,
  output logic                          head_valid,
  output logic [13:0]                   head_entry,
  output logic                          head1_valid,
  output logic [13:0]                   head1_entry,
  output logic [LANES-1:0]              slot_valid,
  output logic [LANES-1:0][13:0]        slot_entry,

  // SCRATCHPAD
  output logic [LANES-1:0]              dm_req,
  output logic [LANES-1:0]              dm_we,
  output logic [LANES-1:0][12:0]        dm_addr,
  output logic [LANES-1:0][31:0]        dm_wdata,
  output logic [LANES-1:0][1:0]         dm_size,
  input  logic [LANES-1:0]              dm_gnt,
  input  logic [LANES-1:0][31:0]        dm_rdata,

  // EGRESS
  output logic [GEN_W-1:0]              generation,
  output logic [LANES-1:0]              win_valid,
  output logic [LANES-1:0][5:0]         win_index,
  output logic [LANES-1:0][31:0]        win_data,
  output logic [LANES-1:0][TID_W-1:0]   win_thread,
  input  logic [LANES-1:0]              win_ready
);

  // LANE TO DISPATCH
  logic [LANES-1:0][TID_W-1:0]   slot_thread;
  logic [LANES-1:0]              slot_bank;
  logic [LANES-1:0]              slot_same;
  logic [LANES-1:0][127:0]       slot_operands;
  logic [LANES-1:0]              load_valid;
  logic [LANES-1:0]              load_bank;
  logic [LANES-1:0][CTX_W-1:0]   load_regs;
  logic [LANES-1:0]              wb_bank;
  logic [LANES-1:0][CTX_W-1:0]   wb_regs;
  logic [LANES-1:0]              lane_start;
  logic [LANES-1:0]              lane_yield;
  logic [LANES-1:0]              lane_yield_term;
  logic [LANES-1:0]              lane_yield_read;
  logic [LANES-1:0][TID_W-1:0]   lane_yield_thread;
  logic [LANES-1:0]              lane_yield_bank;
  logic [LANES-1:0]              lane_drained;
  logic [LANES-1:0]              lane_drained_bank;
  logic [LANES-1:0]              err_second_read;

  // EVENT SIDE
  logic                          queue_space;
  logic                          push_valid;
  logic                          push_response;
  logic [63:0]                   push_word;
  logic [127:0]                  push_operands;
  logic                          response_release;
  logic [TID_W-1:0]              head_thread;
  logic [127:0]                  head_operands;
  logic                          head_live;
  logic                          head_fresh;
  logic                          head_pop;
  logic                          head_pop_reserve;
  logic [2:0]                    reserve_release;
  logic                          alloc;
  logic [TID_W-1:0]              free_id;
  logic                          free_any;
  logic                          inc_valid;
  logic [TID_W-1:0]              inc_thread;
  logic                          dec_valid;
  logic [TID_W-1:0]              dec_thread;
  logic                          own_valid;
  logic [TID_W-1:0]              own_thread;
  logic                          leave_valid;
  logic [TID_W-1:0]              leave_thread;
  logic [2:0][TID_W-1:0]         peek_thread;
  logic [2:0]                    peek_live;
  logic [2:0]                    peek_fresh;
  logic [1:0][TID_W-1:0]         next_head_thread;
  logic [1:0][TID_W-1:0]         head_peek_thread;
  logic [1:0]                    head_peek_live;
  logic [1:0]                    head_peek_fresh;
  logic                          push_fresh;
  logic                          push_live;
  logic                          ctx_ren;
  logic [TID_W-1:0]              ctx_raddr;
  logic [CTX_W-1:0]              ctx_rdata;
  logic                          ctx_wen;
  logic [TID_W-1:0]              ctx_waddr;
  logic [CTX_W-1:0]              ctx_wdata;
  logic [ERR_W-1:0]              ingress_err;
  logic                          ingress_drop;
  logic                          dispatch_dead;

  evt_ingress u_ingress (
    .clk              (clk),
    .rst_n            (rst_n),
    .msg_in_valid     (msg_in_valid),
    .msg_in_ready     (msg_in_ready),
    .msg_in_head      (msg_in_head),
    .msg_in_class     (msg_in_class),
    .msg_in_data      (msg_in_data),
    .msg_in_credit    (msg_in_credit),
    .mem_rsp_valid    (mem_rsp_valid),
    .mem_rsp_ready    (mem_rsp_ready),
    .mem_rsp_head     (mem_rsp_head),
    .mem_rsp_data     (mem_rsp_data),
    .mem_rsp_credit   (mem_rsp_credit),
    .generation       (generation),
    .queue_space      (queue_space),
    .push_valid       (push_valid),
    .push_response    (push_response),
    .push_word        (push_word),
    .push_operands    (push_operands),
    .push_fresh       (push_fresh),
    .response_release (response_release),
    .free_id          (free_id),
    .free_any         (free_any),
    .alloc            (alloc),
    .inc_valid        (inc_valid),
    .inc_thread       (inc_thread),
    .dec_valid        (dec_valid),
    .dec_thread       (dec_thread),
    .peek_thread      (peek_thread),
    .peek_live        (peek_live),
    .peek_fresh       (peek_fresh),
    .fill_valid       (fill_valid),
    .fill_line        (fill_line),
    .fill_data        (fill_data),
    .err_set          (ingress_err),
    .drop             (ingress_drop),
    .stale            (cnt_stale)
  );

  evt_event_queue u_event_queue (
    .clk              (clk),
    .rst_n            (rst_n),
    .push_valid       (push_valid),
    .push_response    (push_response),
    .push_word        (push_word),
    .push_operands    (push_operands),
    .push_fresh       (push_fresh),
    .push_live        (push_live),
    .response_release (response_release),
    .space            (queue_space),
    .head_valid       (head_valid),
    .head_thread      (head_thread),
    .head_entry       (head_entry),
    .head_operands    (head_operands),
    .head_live        (head_live),
    .head_fresh       (head_fresh),
    .pop              (head_pop),
    .pop_reserve      (head_pop_reserve),
    .reserve_release  (reserve_release),
    .head1_valid      (head1_valid),
    .head1_entry      (head1_entry),
    .next_thread      (next_head_thread),
    .peek_thread      (head_peek_thread),
    .peek_live        (head_peek_live),
    .peek_fresh       (head_peek_fresh),
    .bist             (bist_rf),
    .bist_fail        (bist_fail[10:8])
  );

  evt_thread_mgr #(.PEEKS(3)) u_thread_mgr (
    .clk              (clk),
    .rst_n            (rst_n),
    .alloc            (alloc),
    .free_id          (free_id),
    .free_any         (free_any),
    .inc_valid        (inc_valid),
    .inc_thread       (inc_thread),
    .dec_valid        (dec_valid),
    .dec_thread       (dec_thread),
    .own_valid        (own_valid),
    .own_thread       (own_thread),
    .leave_valid      (leave_valid),
    .leave_thread     (leave_thread),
    .yield            (lane_yield),
    .yield_term       (lane_yield_term),
    .yield_read       (lane_yield_read),
    .yield_thread     (lane_yield_thread),
    .peek_thread      (peek_thread),
    .peek_live        (peek_live),
    .peek_fresh       (peek_fresh),
    .head_peek_thread (head_peek_thread),
    .head_peek_live   (head_peek_live),
    .head_peek_fresh  (head_peek_fresh),
    .push_thread      (push_word[EV_THREAD_LSB +: TID_W]),
    .push_live        (push_live),
    .threads_live     (threads_live)
  );

  evt_dispatch u_dispatch (
    .clk              (clk),
    .rst_n            (rst_n),
    .head_valid       (head_valid),
    .head_thread      (head_thread),
    .head_entry       (head_entry),
    .head_operands    (head_operands),
    .head_live        (head_live),
    .head_fresh       (head_fresh),
    .next_head_thread (next_head_thread),
    .pop              (head_pop),
    .pop_reserve      (head_pop_reserve),
    .reserve_release  (reserve_release),
    .own_valid        (own_valid),
    .own_thread       (own_thread),
    .leave_valid      (leave_valid),
    .leave_thread     (leave_thread),
    .slot_valid       (slot_valid),
    .slot_thread      (slot_thread),
    .slot_entry       (slot_entry),
    .slot_bank        (slot_bank),
    .slot_same        (slot_same),
    .slot_operands    (slot_operands),
    .load_valid       (load_valid),
    .load_bank        (load_bank),
    .load_regs        (load_regs),
    .wb_bank          (wb_bank),
    .wb_regs          (wb_regs),
    .start            (lane_start),
    .yield            (lane_yield),
    .yield_term       (lane_yield_term),
    .yield_read       (lane_yield_read),
    .yield_thread     (lane_yield_thread),
    .yield_bank       (lane_yield_bank),
    .drained          (lane_drained),
    .drained_bank     (lane_drained_bank),
    .ctx_ren          (ctx_ren),
    .ctx_raddr        (ctx_raddr),
    .ctx_rdata        (ctx_rdata),
    .ctx_wen          (ctx_wen),
    .ctx_waddr        (ctx_waddr),
    .ctx_wdata        (ctx_wdata),
    .ingress_drop     (ingress_drop),
    .cnt_drop         (cnt_drop),
    .err_dead         (dispatch_dead)
  );

  evt_context_store u_context_store (
    .clk              (clk),
    .ren              (ctx_ren),
    .raddr            (ctx_raddr),
    .rdata            (ctx_rdata),
    .wen              (ctx_wen),
    .waddr            (ctx_waddr),
    .wdata            (ctx_wdata),
    .bist             (bist_rf),
    .bist_fail        (bist_fail[7:0])
  );

  always_comb begin
    err_set = ingress_err;
    err_set[ERR_DEAD_THREAD] = ingress_err[ERR_DEAD_THREAD] | dispatch_dead;
    err_set[ERR_SECOND_READ] = |err_second_read;
  end

  // LANES
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    evt_lane #(.LANE(lane)) u_lane (
      .clk              (clk),
      .rst_n            (rst_n),
      .scan_mode        (1'b0),
      .tile_id          (tile_id),
      .slot_valid       (slot_valid[lane]),
      .slot_thread      (slot_thread[lane]),
      .slot_entry       (slot_entry[lane]),
      .slot_bank        (slot_bank[lane]),
      .slot_same        (slot_same[lane]),
      .slot_operands    (slot_operands[lane]),
      .load_valid       (load_valid[lane]),
      .load_bank        (load_bank[lane]),
      .load_regs        (load_regs[lane]),
      .wb_bank          (wb_bank[lane]),
      .wb_regs          (wb_regs[lane]),
      .start            (lane_start[lane]),
      .yield            (lane_yield[lane]),
      .yield_term       (lane_yield_term[lane]),
      .yield_read       (lane_yield_read[lane]),
      .yield_thread     (lane_yield_thread[lane]),
      .yield_bank       (lane_yield_bank[lane]),
      .drained          (lane_drained[lane]),
      .drained_bank     (lane_drained_bank[lane]),
      .if_req           (if_req[lane]),
      .if_pc            (if_pc[lane]),
      .if_valid         (if_valid[lane]),
      .if_instr         (if_instr[lane]),
      .dm_req           (dm_req[lane]),
      .dm_we            (dm_we[lane]),
      .dm_addr          (dm_addr[lane]),
      .dm_wdata         (dm_wdata[lane]),
      .dm_size          (dm_size[lane]),
      .dm_gnt           (dm_gnt[lane]),
      .dm_rdata         (dm_rdata[lane]),
      .win_valid        (win_valid[lane]),
      .win_index        (win_index[lane]),
      .win_data         (win_data[lane]),
      .win_thread       (win_thread[lane]),
      .win_ready        (win_ready[lane]),
      .err_second_read  (err_second_read[lane]),
      .retire           (cnt_retire[lane])
    );
  end

  assign cnt_start = lane_start;

endmodule
