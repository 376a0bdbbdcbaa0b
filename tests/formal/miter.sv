// Original and faulted event side driven by the same inputs, with every output compared.
module evt_formal_miter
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

  localparam int OUT_W = 1 + 2 + 1 + 1 + ERR_W + 1 + 1 + 2 * LANES + 8 + 11
                       + LANES * 15 + 1 + 12 + 128 + 1 + 14 + 1 + 14 + LANES * 15
                       + LANES * (1 + 1 + 13 + 32 + 2) + GEN_W + LANES * (1 + 6 + 32 + TID_W);

  logic [OUT_W-1:0] gold_out;
  logic [OUT_W-1:0] fault_out;

  // Both copies are written out with one port list so that their outputs line up.
  `define FORMAL_CORE(MODULE, NAME, OUT) \
    logic                        NAME``_msg_in_ready; \
    logic [1:0]                  NAME``_msg_in_credit; \
    logic                        NAME``_mem_rsp_ready; \
    logic                        NAME``_mem_rsp_credit; \
    logic [ERR_W-1:0]            NAME``_err_set; \
    logic                        NAME``_cnt_drop; \
    logic                        NAME``_cnt_stale; \
    logic [LANES-1:0]            NAME``_cnt_start; \
    logic [LANES-1:0]            NAME``_cnt_retire; \
    logic [7:0]                  NAME``_threads_live; \
    logic [10:0]                 NAME``_bist_fail; \
    logic [LANES-1:0]            NAME``_if_req; \
    logic [LANES-1:0][15:2]      NAME``_if_pc; \
    logic                        NAME``_fill_valid; \
    logic [11:0]                 NAME``_fill_line; \
    logic [127:0]                NAME``_fill_data; \
    logic                        NAME``_head_valid; \
    logic [13:0]                 NAME``_head_entry; \
    logic                        NAME``_head1_valid; \
    logic [13:0]                 NAME``_head1_entry; \
    logic [LANES-1:0]            NAME``_slot_valid; \
    logic [LANES-1:0][13:0]      NAME``_slot_entry; \
    logic [LANES-1:0]            NAME``_dm_req; \
    logic [LANES-1:0]            NAME``_dm_we; \
    logic [LANES-1:0][12:0]      NAME``_dm_addr; \
    logic [LANES-1:0][31:0]      NAME``_dm_wdata; \
    logic [LANES-1:0][1:0]       NAME``_dm_size; \
    logic [GEN_W-1:0]            NAME``_generation; \
    logic [LANES-1:0]            NAME``_win_valid; \
    logic [LANES-1:0][5:0]       NAME``_win_index; \
    logic [LANES-1:0][31:0]      NAME``_win_data; \
    logic [LANES-1:0][TID_W-1:0] NAME``_win_thread; \
    MODULE NAME ( \
      .clk (clk), .rst_n (rst_n), \
      .msg_in_valid (msg_in_valid), .msg_in_ready (NAME``_msg_in_ready), .msg_in_head (msg_in_head), \
      .msg_in_class (msg_in_class), .msg_in_data (msg_in_data), .msg_in_credit (NAME``_msg_in_credit), \
      .mem_rsp_valid (mem_rsp_valid), .mem_rsp_ready (NAME``_mem_rsp_ready), .mem_rsp_head (mem_rsp_head), \
      .mem_rsp_data (mem_rsp_data), .mem_rsp_credit (NAME``_mem_rsp_credit), \
      .tile_id (tile_id), .bist_rf ('0), .err_set (NAME``_err_set), .cnt_drop (NAME``_cnt_drop), \
      .cnt_stale (NAME``_cnt_stale), .cnt_start (NAME``_cnt_start), .cnt_retire (NAME``_cnt_retire), \
      .threads_live (NAME``_threads_live), .bist_fail (NAME``_bist_fail), \
      .if_req (NAME``_if_req), .if_pc (NAME``_if_pc), .if_valid (if_valid), .if_instr (if_instr), \
      .fill_valid (NAME``_fill_valid), .fill_line (NAME``_fill_line), .fill_data (NAME``_fill_data), \
      .head_valid (NAME``_head_valid), .head_entry (NAME``_head_entry), \
      .head1_valid (NAME``_head1_valid), .head1_entry (NAME``_head1_entry), \
      .slot_valid (NAME``_slot_valid), .slot_entry (NAME``_slot_entry), \
      .dm_req (NAME``_dm_req), .dm_we (NAME``_dm_we), .dm_addr (NAME``_dm_addr), .dm_wdata (NAME``_dm_wdata), \
      .dm_size (NAME``_dm_size), .dm_gnt (dm_gnt), .dm_rdata (dm_rdata), \
      .generation (NAME``_generation), .win_valid (NAME``_win_valid), .win_index (NAME``_win_index), \
      .win_data (NAME``_win_data), .win_thread (NAME``_win_thread), .win_ready (win_ready) \
    ); \
    assign OUT = {NAME``_msg_in_ready, NAME``_msg_in_credit, NAME``_mem_rsp_ready, NAME``_mem_rsp_credit, \
                  NAME``_err_set, NAME``_cnt_drop, NAME``_cnt_stale, NAME``_cnt_start, NAME``_cnt_retire, \
                  NAME``_threads_live, NAME``_bist_fail, NAME``_if_req, NAME``_if_pc, NAME``_fill_valid, \
                  NAME``_fill_line, NAME``_fill_data, NAME``_head_valid, NAME``_head_entry, \
                  NAME``_head1_valid, NAME``_head1_entry, NAME``_slot_valid, NAME``_slot_entry, \
                  NAME``_dm_req, NAME``_dm_we, NAME``_dm_addr, NAME``_dm_wdata, NAME``_dm_size, \
                  NAME``_generation, NAME``_win_valid, NAME``_win_index, NAME``_win_data, NAME``_win_thread};

  `FORMAL_CORE(evt_formal_core, gold, gold_out)
  `FORMAL_CORE(evt_formal_core_fault, fault, fault_out)

  evt_formal_env u_env (
    .clk            (clk),
    .rst_n          (rst_n),
    .msg_in_valid   (msg_in_valid),
    .msg_in_ready   (gold_msg_in_ready),
    .msg_in_head    (msg_in_head),
    .msg_in_class   (msg_in_class),
    .msg_in_data    (msg_in_data),
    .msg_in_credit  (gold_msg_in_credit),
    .mem_rsp_valid  (mem_rsp_valid),
    .mem_rsp_ready  (gold_mem_rsp_ready),
    .mem_rsp_head   (mem_rsp_head),
    .mem_rsp_data   (mem_rsp_data),
    .mem_rsp_credit (gold_mem_rsp_credit)
  );

  // OUTPUTS
  always_comb begin
    assert (gold_out == fault_out);
  end

endmodule
