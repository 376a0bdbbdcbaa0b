`timescale 1ns/1ps

module reset_x_tb;

  `include "evt_tile_ports.svh"

  // CLOCKS
  always #0.5555 clk = ~clk;

  initial begin
    #3.7;
    forever #10.0 tck = ~tck;
  end

  // The chip's cfg_clk divider, as cfg_phase sees it
  always @(posedge clk) cfg_phase <= ~cfg_phase;

  // CONTROL OUTPUTS
  // Ready, valid, credit and response outputs must be known in every sample. Head and class have
  // no reset value in the interface, so they count only while their valid is high.
  localparam int PLAIN = 13;
  localparam int PLAIN_BITS = 16;
  localparam int QUALIFIED = 3;

  // Two bits for each output, in the order of the names below, with 1-bit outputs padded by 0
  wire [2 * PLAIN - 1:0] plain_bits = {
    1'b0, msg_in_ready, msg_in_credit, 1'b0, msg_out_valid, 1'b0, mem_req_valid, 1'b0, mem_rsp_ready,
    1'b0, mem_rsp_credit, 1'b0, axi_awready, 1'b0, axi_wready, 1'b0, axi_bvalid, axi_bresp,
    1'b0, axi_arready, 1'b0, axi_rvalid, axi_rresp};
  wire [2:0] qualified_bits = {msg_out_head, msg_out_class, mem_req_head};
  wire [2:0] qualifier_bits = {msg_out_valid, msg_out_valid, mem_req_valid};

  string plain_name[PLAIN] = '{"msg_in_ready", "msg_in_credit", "msg_out_valid", "mem_req_valid",
                               "mem_rsp_ready", "mem_rsp_credit", "axi_awready", "axi_wready",
                               "axi_bvalid", "axi_bresp", "axi_arready", "axi_rvalid", "axi_rresp"};
  string qualified_name[QUALIFIED] = '{"msg_out_head", "msg_out_class", "mem_req_head"};

  // No packet is offered to the tile and none leaves it, so these valids read 0 in every sample.
  wire [1:0] idle_valid_bits = {msg_out_valid, mem_req_valid};
  string idle_valid_name[2] = '{"msg_out_valid", "mem_req_valid"};

  // SAMPLING
  bit     sampling;
  int     samples;
  int     bad_samples[PLAIN];
  real    first_bad[PLAIN];
  int     idle_unknown[QUALIFIED];
  int     valid_high[2];
  int     tdo_unknown;
  int     failures;
  bit     tap_shifting;                       // the TAP is in Shift-DR

  always @(negedge clk) begin
    if (sampling) begin
      samples++;
      // Icarus 13 gives a wrong $isunknown on an indexed part-select, so the reduction XOR is used.
      for (int i = 0; i < PLAIN; i++) begin
        if ((^plain_bits[2 * (PLAIN - 1 - i) +: 2]) === 1'bx) begin
          if (bad_samples[i] == 0) first_bad[i] = $realtime;
          bad_samples[i]++;
        end
      end
      for (int i = 0; i < QUALIFIED; i++) begin
        if (qualifier_bits[2 - i] === 1'b1 && qualified_bits[2 - i] !== 1'b0 && qualified_bits[2 - i] !== 1'b1) begin
          if (failures < 10) $display("FAIL reset_x: %s is %b while its valid is high at %0.3f ns", qualified_name[i], qualified_bits[2 - i], $realtime);
          failures++;
        end
        else if (qualified_bits[2 - i] !== 1'b0 && qualified_bits[2 - i] !== 1'b1) begin
          idle_unknown[i]++;
        end
      end
      for (int i = 0; i < 2; i++) begin
        if (idle_valid_bits[1 - i] !== 1'b0) valid_high[i]++;
      end
      if (trst_n && !tap_shifting && tdo !== 1'b0 && tdo !== 1'b1) tdo_unknown++;
    end
  end

  // TAP READ
  // tdo counts at the rising tck edges in Shift-DR, where a chip's TAP chain takes it. IDCODE is
  // selected in Test-Logic-Reset, so the read needs no instruction.
  localparam logic [31:0] IDCODE = 32'h1E7E_0001;

  logic [31:0] tap_value;
  int          tdo_bad;
  bit          tap_done;

  task tap_step(bit tms_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task tap_read_idcode();
    logic out;
    tap_step(1'b0, out);
    tap_step(1'b1, out);
    tap_step(1'b0, out);
    tap_step(1'b0, out);
    tap_shifting = 1'b1;
    for (int i = 0; i < 32; i++) begin
      tap_step(i == 31, out);
      tap_value[i] = out;
      if (out !== IDCODE[i]) begin
        if (tdo_bad < 10) $display("FAIL reset_x: tdo is %b in Shift-DR for IDCODE bit %0d, expected %b", out, i, IDCODE[i]);
        tdo_bad++;
      end
    end
    tap_shifting = 1'b0;
    tap_step(1'b1, out);
    tap_step(1'b0, out);
    tap_done = 1'b1;
  endtask

  // RUN
  int low_cycles;
  int run_cycles;

  initial begin
    if (!$value$plusargs("low_cycles=%d", low_cycles)) low_cycles = 48;
    if (!$value$plusargs("run_cycles=%d", run_cycles)) run_cycles = 200;

    // Every input known, resets asserted before the first clk edge. The ready inputs stay low, so
    // a register without reset that waits on a handshake keeps its X and is seen.
    rst_n = 1'b1;
    trst_n = 1'b1;
    cfg_phase = 1'b0;
    msg_in_valid = 1'b0;
    msg_in_head = 1'b0;
    msg_in_class = 1'b0;
    msg_in_data = '0;
    msg_out_ready = 1'b0;
    msg_out_credit = '0;
    mem_req_ready = 1'b0;
    mem_req_credit = 1'b0;
    mem_rsp_valid = 1'b0;
    mem_rsp_head = 1'b0;
    mem_rsp_data = '0;
    axi_awvalid = 1'b0;
    axi_awaddr = '0;
    axi_wvalid = 1'b0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_bready = 1'b0;
    axi_arvalid = 1'b0;
    axi_araddr = '0;
    axi_rready = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;
    scan_in = '0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    #0.1;
    rst_n = 1'b0;
    trst_n = 1'b0;
    sampling = 1'b1;

    // Release both resets between clk edges, with tck running
    repeat (low_cycles) @(posedge clk);
    #0.5555;
    rst_n = 1'b1;
    trst_n = 1'b1;
    fork
      tap_read_idcode();
    join_none
    repeat (run_cycles) @(posedge clk);
    wait (tap_done);
    @(negedge clk);
    sampling = 1'b0;

    // REPORT
    for (int i = 0; i < PLAIN; i++) begin
      if (bad_samples[i] > 0) begin
        failures++;
        $display("FAIL reset_x: %s unknown in %0d of %0d samples, first at %0.3f ns", plain_name[i], bad_samples[i], samples, first_bad[i]);
      end
    end
    for (int i = 0; i < 2; i++) begin
      if (valid_high[i] > 0) begin
        failures++;
        $display("FAIL reset_x: %s not 0 in %0d of %0d samples with no packet offered", idle_valid_name[i], valid_high[i], samples);
      end
    end
    failures += tdo_bad;
    for (int i = 0; i < QUALIFIED; i++) begin
      if (idle_unknown[i] > 0)
        $display("NOTE reset_x: %s unknown in %0d samples while its valid is low", qualified_name[i], idle_unknown[i]);
    end
    if (tdo_unknown > 0)
      $display("NOTE reset_x: tdo unknown in %0d samples after trst_n, outside Shift-DR", tdo_unknown);
    if (failures == 0)
      $display("PASS reset_x: %0d control outputs (%0d bits) known in all %0d samples, %0d cycles in reset and %0d after, msg_out_valid and mem_req_valid 0 throughout, %0d head and class outputs known while their valid is high, and tdo gave IDCODE 0x%08h in Shift-DR",
               PLAIN, PLAIN_BITS, samples, low_cycles, run_cycles, QUALIFIED, tap_value);
    else
      $display("FAIL reset_x: %0d failures in %0d samples", failures, samples);
    $finish;
  end

endmodule
