// Event-driven compute tile with LANES RV32E lanes sharing 128 hardware threads.
module evt_tile
  import evt_pkg::*;
(
  // CLOCK AND RESET
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cfg_phase,

  // MESSAGE IN
  input  logic         msg_in_valid,
  output logic         msg_in_ready,
  input  logic         msg_in_head,
  input  logic         msg_in_class,
  input  logic [127:0] msg_in_data,
  output logic [1:0]   msg_in_credit,

  // MESSAGE OUT
  output logic         msg_out_valid,
  input  logic         msg_out_ready,
  output logic         msg_out_head,
  output logic         msg_out_class,
  output logic [127:0] msg_out_data,
  input  logic [1:0]   msg_out_credit,

  // MEMORY REQUEST
  output logic         mem_req_valid,
  input  logic         mem_req_ready,
  output logic         mem_req_head,
  output logic [127:0] mem_req_data,
  input  logic         mem_req_credit,

  // MEMORY RESPONSE
  input  logic         mem_rsp_valid,
  output logic         mem_rsp_ready,
  input  logic         mem_rsp_head,
  input  logic [127:0] mem_rsp_data,
  output logic         mem_rsp_credit,

  // AXI4-LITE
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [11:0]  axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [11:0]  axi_araddr,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,

  // TAP
  input  logic         tck,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,
  input  logic         trst_n,

  // SCAN
  input  logic [11:0]  scan_in,
  output logic [11:0]  scan_out,
  input  logic         scan_en,
  input  logic         scan_mode
);

  // CLOCKS AND RESETS
  logic cfg_clk;
  logic rst_sync_n;                           // clk domain, asserts at once
  logic cfg_rst_n;                            // cfg_clk domain
  logic core_hold;                            // set by BIST until the next rst_n
  logic core_rst_n;

  evt_clock_div u_clock_div (
    .clk       (clk),
    .cfg_phase (cfg_phase),
    .scan_mode (scan_mode),
    .cfg_clk   (cfg_clk)
  );

  evt_reset_sync u_reset_sync_clk (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_sync_n)
  );

  evt_reset_sync u_reset_sync_cfg (
    .clk       (cfg_clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (cfg_rst_n)
  );

  // The hold is a synchronous input of the core's resets, so ports close in the cycle after a BIST start.
  assign core_rst_n = rst_sync_n & ~core_hold;

  // Scan chains are stitched in the layout, so the ports have no function before that.
  assign scan_out = '0;

  // CONFIGURATION
  logic [8:0]          tile_id;
  logic [15:0]         code_base;
  logic                cfg_bist_start;
  logic                cfg_bist_abort;
  logic [ERR_W-1:0]    err_set;
  logic                cnt_drop;
  logic                cnt_stale;
  logic [LANES-1:0]    cnt_start;
  logic [LANES-1:0]    cnt_retire;
  logic [7:0]          threads_live;
  logic [18:0]         bist_status;

  // BIST
  bist_bus_t           bist_rf;
  bist_bus_t           bist_ram;
  logic [MACROS-1:0]   bist_fail;
  logic                tap_bist_start;
  logic                tap_bist_abort;

  // LANE TO DISPATCH
  logic [LANES-1:0]              slot_valid;
  logic [LANES-1:0][TID_W-1:0]   slot_thread;
  logic [LANES-1:0][13:0]        slot_entry;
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

  // PREFETCH HINTS
  logic                          head_valid;
  logic [13:0]                   head_entry;
  logic                          head1_valid;
  logic [13:0]                   head1_entry;

  // LANE TO EGRESS
  logic [LANES-1:0]              win_valid;
  logic [LANES-1:0][5:0]         win_index;
  logic [LANES-1:0][31:0]        win_data;
  logic [LANES-1:0][TID_W-1:0]   win_thread;
  logic [LANES-1:0]              win_ready;
  logic [LANES-1:0]              msg_clear;
  logic [LANES-1:0]              mem_clear;
  logic [LANES-1:0]              lane_held;
  logic [LANES-1:0]              err_second_read;

  // LANE TO FETCH AND SCRATCHPAD
  logic [LANES-1:0]              if_req;
  logic [LANES-1:0][15:2]        if_pc;
  logic [LANES-1:0]              if_valid;
  logic [LANES-1:0][31:0]        if_instr;
  logic [LANES-1:0]              dm_req;
  logic [LANES-1:0]              dm_we;
  logic [LANES-1:0][12:0]        dm_addr;
  logic [LANES-1:0][31:0]        dm_wdata;
  logic [LANES-1:0][1:0]         dm_size;
  logic [LANES-1:0]              dm_gnt;
  logic [LANES-1:0][31:0]        dm_rdata;

  // INSTRUCTION FILLS
  logic                          fill_req;
  logic [11:0]                   fill_req_line;
  logic                          fill_ack;
  logic                          fill_valid;
  logic [11:0]                   fill_line;
  logic [127:0]                  fill_data;

  // EVENT SIDE
  // Ingress, event queue, thread manager, dispatch, context store and egress share the signals below.
  logic [GEN_W-1:0]              generation;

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
  logic [2:0][TID_W-1:0]         peek_thread;   // ingress sources
  logic [2:0]                    peek_live;
  logic [2:0]                    peek_fresh;
  logic [1:0][TID_W-1:0]         next_head_thread;   // without and with a pop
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
    .rst_n            (core_rst_n),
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
    .rst_n            (core_rst_n),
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
    .bist_fail        ({bist_fail[MAC_OPB0 +: 2], bist_fail[MAC_EVQ]})
  );

  evt_thread_mgr #(.PEEKS(3)) u_thread_mgr (
    .clk              (clk),
    .rst_n            (core_rst_n),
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
    .rst_n            (core_rst_n),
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
    .held             (lane_held),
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
    .bist_fail        (bist_fail[MAC_CTX0 +: 8])
  );

  evt_egress u_egress (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .generation       (generation),
    .tile_id          (tile_id),
    .code_base        (code_base),
    .win_valid        (win_valid),
    .win_index        (win_index),
    .win_data         (win_data),
    .win_thread       (win_thread),
    .win_ready        (win_ready),
    .msg_clear        (msg_clear),
    .mem_clear        (mem_clear),
    .fill_req         (fill_req),
    .fill_req_line    (fill_req_line),
    .fill_ack         (fill_ack),
    .msg_out_valid    (msg_out_valid),
    .msg_out_ready    (msg_out_ready),
    .msg_out_head     (msg_out_head),
    .msg_out_class    (msg_out_class),
    .msg_out_data     (msg_out_data),
    .msg_out_credit   (msg_out_credit),
    .mem_req_valid    (mem_req_valid),
    .mem_req_ready    (mem_req_ready),
    .mem_req_head     (mem_req_head),
    .mem_req_data     (mem_req_data),
    .mem_req_credit   (mem_req_credit)
  );

  // The lanes' second-read flag joins the event side's own errors here.
  always_comb begin
    err_set = ingress_err;
    err_set[ERR_DEAD_THREAD] = ingress_err[ERR_DEAD_THREAD] | dispatch_dead;
    err_set[ERR_SECOND_READ] = |err_second_read;
  end

  // LANES
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    evt_lane #(.LANE(lane)) u_lane (
      .clk              (clk),
      .rst_n            (core_rst_n),
      .scan_mode        (scan_mode),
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
      .msg_clear        (msg_clear[lane]),
      .mem_clear        (mem_clear[lane]),
      .held             (lane_held[lane]),
      .err_second_read  (err_second_read[lane]),
      .retire           (cnt_retire[lane])
    );
  end

  assign cnt_start = lane_start;

  // INSTRUCTION FETCH
  evt_fetch u_fetch (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .if_req       (if_req),
    .if_pc        (if_pc),
    .if_valid     (if_valid),
    .if_instr     (if_instr),
    .slot_valid   (slot_valid),
    .slot_entry   (slot_entry),
    .head_valid   (head_valid),
    .head_entry   (head_entry),
    .head1_valid  (head1_valid),
    .head1_entry  (head1_entry),
    .fill_req     (fill_req),
    .fill_req_line(fill_req_line),
    .fill_ack     (fill_ack),
    .fill_valid   (fill_valid),
    .fill_line    (fill_line),
    .fill_data    (fill_data),
    .bist         (bist_ram),
    .bist_fail    (bist_fail[MAC_ICACHE])
  );

  // SCRATCHPAD
  evt_spm u_spm (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .dm_req    (dm_req),
    .dm_we     (dm_we),
    .dm_addr   (dm_addr),
    .dm_wdata  (dm_wdata),
    .dm_size   (dm_size),
    .dm_gnt    (dm_gnt),
    .dm_rdata  (dm_rdata),
    .bist      (bist_ram),
    .bist_fail (bist_fail[MAC_SPM0 +: 2])
  );

  // REGISTERS AND COUNTERS
  evt_cfg u_cfg (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .cfg_clk        (cfg_clk),
    .cfg_rst_n      (cfg_rst_n),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_awaddr     (axi_awaddr),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_bresp      (axi_bresp),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_araddr     (axi_araddr),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .tile_id        (tile_id),
    .code_base      (code_base),
    .bist_start     (cfg_bist_start),
    .bist_abort     (cfg_bist_abort),
    .bist_status    (bist_status),
    .err_set        (err_set),
    .cnt_drop       (cnt_drop),
    .cnt_stale      (cnt_stale),
    .cnt_start      (cnt_start),
    .cnt_retire     (cnt_retire),
    .threads_live   (threads_live)
  );

  // MEMORY BIST
  evt_mbist u_mbist (
    .clk          (clk),
    .rst_n        (rst_sync_n),
    .start_cfg    (cfg_bist_start),
    .abort_cfg    (cfg_bist_abort),
    .start_tap    (tap_bist_start),
    .abort_tap    (tap_bist_abort),
    .bist_rf      (bist_rf),
    .bist_ram     (bist_ram),
    .bist_fail    (bist_fail),
    .core_hold    (core_hold),
    .status       (bist_status)
  );

  // TEST ACCESS PORT
  evt_tap u_tap (
    .tck          (tck),
    .trst_n       (trst_n),
    .tms          (tms),
    .tdi          (tdi),
    .tdo          (tdo),
    .clk          (clk),
    .rst_n        (rst_sync_n),
    .bist_status  (bist_status),
    .bist_start   (tap_bist_start),
    .bist_abort   (tap_bist_abort)
  );

endmodule
