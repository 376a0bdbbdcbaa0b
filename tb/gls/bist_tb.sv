`timescale 1ns/1ps

module bist_tb;
  import evt_faults_pkg::*;
`ifdef TIMED
  import evt_timing_pkg::*;
`endif

  `include "evt_tile_ports.svh"

  localparam logic [31:0] IDCODE = 32'h1E7E_0001;
  localparam int MACROS = 14;

  // CLOCKS
`ifdef TIMED
  // The timed run needs the period exact at 1 ps resolution: high 555 ps, low 556 ps.
  always begin
    #0.555 clk = 1'b1;
    #0.556 clk = 1'b0;
  end
`else
  always #0.5555 clk = ~clk;
`endif

  initial begin
    #3.7;
    forever #10.0 tck = ~tck;
  end

`ifdef TIMED
  // With delays the pin must change away from the capturing edge, so it moves on the falling edge,
  // inside the input delay window of the constraints, and is seen at the same rising edge as before.
  always @(negedge clk) cfg_phase = ~cfg_phase;
`else
  always @(posedge clk) cfg_phase <= ~cfg_phase;
`endif

  longint cycle;

  always @(posedge clk) cycle <= cycle + 1;

  // TAP DRIVER
  // Inputs change on the falling edge of tck and tdo is taken on the rising edge.
  task automatic tap_step(bit tms_value, bit tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic tap_logic_reset();
    logic out;
    repeat (5) tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
  endtask

  // Run-Test/Idle to Run-Test/Idle through Update-IR
  task automatic tap_instruction(logic [3:0] code, output logic [3:0] captured);
    logic out;
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, code[i], out);
      captured[i] = out;
    end
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
  endtask

  // Run-Test/Idle to Run-Test/Idle through Update-DR
  task automatic tap_data(int length, logic [31:0] data_in, output logic [31:0] data_out);
    logic out;
    data_out = '0;
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data_in[i], out);
      data_out[i] = out;
    end
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
  endtask

  // MACRO NAMES
  function automatic string macro_name(int number);
    if (number < 8) return $sformatf("context %0d", number);
    case (number)
      8: return "event queue";
      9: return "operand buffer 0";
      10: return "operand buffer 1";
      11: return "instruction cache";
      12: return "scratchpad 0";
      default: return "scratchpad 1";
    endcase
  endfunction

  // RUN
  logic [3:0]  captured_ir;
  logic [31:0] idcode;
  logic [31:0] status;
  logic [31:0] ignored;
  longint      started;
  longint      limit;
  int          passed;
  int          problems;
  string       failed_list;
  string       fault_macro;

  initial begin
    if (!$value$plusargs("limit=%d", limit)) limit = 12000;

    // PLANTED FAULT
    if ($value$plusargs("stuck_macro=%s", fault_macro)) begin
      stuck_macro = fault_macro;
      if (!$value$plusargs("stuck_row=%d", stuck_row)) stuck_row = 0;
      if (!$value$plusargs("stuck_bit=%d", stuck_bit)) stuck_bit = 0;
      if (!$value$plusargs("stuck_value=%d", stuck_value)) stuck_value = 1'b0;
      $display("NOTE bist_gls: %s row %0d bit %0d stuck at %0d", stuck_macro, stuck_row, stuck_bit, stuck_value);
    end

    // Every input known, both resets asserted before the first clk edge
    cycle = 0;
    cfg_phase = 1'b0;
    msg_in_valid = 1'b0;
    msg_in_head = 1'b0;
    msg_in_class = 1'b0;
    msg_in_data = '0;
    msg_out_ready = 1'b1;
    msg_out_credit = '0;
    mem_req_ready = 1'b1;
    mem_req_credit = 1'b0;
    mem_rsp_valid = 1'b0;
    mem_rsp_head = 1'b0;
    mem_rsp_data = '0;
    axi_awvalid = 1'b0;
    axi_awaddr = '0;
    axi_wvalid = 1'b0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_bready = 1'b1;
    axi_arvalid = 1'b0;
    axi_araddr = '0;
    axi_rready = 1'b1;
    tms = 1'b1;
    tdi = 1'b0;
    scan_in = '0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    rst_n = 1'b0;
    trst_n = 1'b0;
    repeat (48) @(posedge clk);
    #0.5555;
    rst_n = 1'b1;
    trst_n = 1'b1;
    repeat (16) @(posedge clk);
`ifdef TIMED
    checking = 1'b1;
`endif

    // IDCODE after Test-Logic-Reset
    tap_logic_reset();
    tap_data(32, 32'h0, idcode);
    if (idcode !== IDCODE) begin
      $display("FAIL bist_gls: IDCODE reads 0x%08h, expected 0x%08h", idcode, IDCODE);
      problems++;
    end

    // START
    tap_instruction(4'h8, captured_ir);
    if (captured_ir[1:0] !== 2'b01) begin
      $display("FAIL bist_gls: instruction register captured %04b, IEEE 1149.1 requires 01 in bits 1:0", captured_ir);
      problems++;
    end
    tap_data(2, 32'h1, ignored);
    started = cycle;

    // POLL BIST_STATUS UNTIL DONE
    tap_instruction(4'h9, captured_ir);
    forever begin
      tap_data(19, 32'h0, status);
      if (status[16] === 1'b1 || cycle - started > limit) break;
      repeat (400) @(posedge clk);
    end

    // VERDICT
    if (status[16] !== 1'b1) begin
      $display("FAIL bist_gls: no done after %0d clk cycles, BIST_STATUS %b", cycle - started, status[18:0]);
      problems++;
    end
    else begin
      for (int i = 0; i < MACROS; i++) begin
        if (status[i] === 1'b0) passed++;
        else failed_list = {failed_list, $sformatf(" %0d", i)};
      end
      if (status[18:14] !== 5'b10100) begin
        $display("FAIL bist_gls: BIST_STATUS %b, expected core held, not running, done", status[18:0]);
        problems++;
      end
      for (int i = 0; i < MACROS; i++) begin
        if (status[i] !== 1'b0)
          $display("FAIL bist_gls: macro %0d (%s) fail flag %b", i, macro_name(i), status[i]);
      end
    end

`ifdef TIMED
    // TIMING CHECKS
    $display("NOTE bist_gls: %0d setup and hold violations, %0d more at synchronizer first stages",
             violations, crossings);
    if (violations != 0) begin
      $display("FAIL bist_gls: %0d setup and hold violations after reset", violations);
      problems++;
    end
`endif

    if (problems == 0 && passed == MACROS)
      $display("PASS bist_gls: %0d of %0d macros passed, BIST_STATUS 0x%05h read through the TAP, done seen %0d clk cycles after the start, IDCODE 0x%08h",
               passed, MACROS, status[18:0], cycle - started, idcode);
    else
      $display("FAIL bist_gls: %0d of %0d macros passed, BIST_STATUS 0x%05h, failed macros%s", passed, MACROS, status[18:0], failed_list);
    $finish;
  end

endmodule
