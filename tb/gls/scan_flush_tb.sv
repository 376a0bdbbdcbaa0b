`timescale 1ns/1ps

module scan_flush_tb;

  `include "evt_tile_ports.svh"

  localparam int CHAINS = 12;
  localparam int PRELUDE = 128;               // bits of 0011 ahead of the random stretch
  localparam real PERIOD = 10.0;              // shift clock of the shift mode
  localparam int MAX_LENGTH = 8192;
  localparam int MAX_EDGES = PRELUDE + 2 * MAX_LENGTH;

  // CLOCK
  // clk starts low, so the first rising edge is edge 0 at PERIOD / 2.
  always #(PERIOD / 2.0) clk = ~clk;

  // CHAIN LIST
  int    length[CHAINS];
  int    longest;
  int    flops;
  int    problems;
  bit    seen[CHAINS][MAX_LENGTH];

  task automatic read_chains(string path);
    int    file;
    int    line_number;
    int    fields;
    int    chain;
    int    position;
    string line;
    string instance_name;
    string clock_net;

    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL scan_flush: cannot open the chain list %s", path);
      problems++;
      return;
    end
    if ($fgets(line, file) == 0 || line.substr(0, 4) != "chain") begin
      $display("FAIL scan_flush: %s does not start with the header line", path);
      problems++;
    end
    line_number = 1;
    while ($fgets(line, file) != 0) begin
      line_number++;
      if (line == "\n" || line == "") continue;
      fields = $sscanf(line, "%d %d %s %s", chain, position, instance_name, clock_net);
      if (fields != 4 || chain < 0 || chain >= CHAINS || position < 0 || position >= MAX_LENGTH || seen[chain][position]) begin
        $display("FAIL scan_flush: %s line %0d not understood or repeated: %s", path, line_number, line);
        problems++;
        continue;
      end
      seen[chain][position] = 1'b1;
      if (position + 1 > length[chain]) length[chain] = position + 1;
      flops++;
    end
    $fclose(file);

    // Each chain must hold positions 0 to L - 1 exactly once.
    for (int k = 0; k < CHAINS; k++) begin
      int count;
      count = 0;
      for (int p = 0; p < length[k]; p++) count += seen[k][p];
      if (length[k] == 0 || count != length[k]) begin
        $display("FAIL scan_flush: chain %0d lists %0d flops over positions 0 to %0d", k, count, length[k] - 1);
        problems++;
      end
      if (length[k] > longest) longest = length[k];
    end
  endtask

  // PATTERN
  // Bit t of chain k enters on edge t. The chain inverts once per stage, so it leaves on scan_out
  // after edge t + L - 1, inverted when L is odd.
  bit pattern[CHAINS][MAX_EDGES];
  int edges;

  task automatic make_pattern(int seed);
    int state;
    state = seed;
    edges = PRELUDE + 2 * longest;
    for (int k = 0; k < CHAINS; k++) begin
      for (int t = 0; t < edges; t++) begin
        if (t < PRELUDE) pattern[k][t] = (t % 4) >= 2;
        else pattern[k][t] = $random(state);
      end
    end
  endtask

  // RUN
  string  chains_path;
  int     seed;
  int     compared[CHAINS];
  int     mismatches[CHAINS];
  int     unknown[CHAINS];
  int     first_bad[CHAINS];
  logic   first_got[CHAINS];
  bit     first_expected[CHAINS];
  int     total_compared;
  int     shortest;
  string  lengths;

  initial begin
    if (!$value$plusargs("chains=%s", chains_path)) chains_path = "build/flow-out/reports/scan_chains.tsv";
    if (!$value$plusargs("seed=%d", seed)) seed = 7;

    // Shift mode with every other input known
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
    scan_en = 1'b1;
    scan_mode = 1'b1;

    read_chains(chains_path);
    if (problems != 0) begin
      $display("FAIL scan_flush: the chain list %s is not usable", chains_path);
      $finish;
    end
    make_pattern(seed);
    $display("NOTE scan_flush: %0d flops on %0d chains from %s, %0d shift edges", flops, CHAINS, chains_path, edges);

    // SHIFT AND COMPARE
    for (int t = 0; t < edges; t++) begin
      for (int k = 0; k < CHAINS; k++) scan_in[k] = pattern[k][t];
      @(posedge clk);
      @(negedge clk);
      for (int k = 0; k < CHAINS; k++) begin
        if (t >= length[k] - 1) begin
          bit expected;
          logic got;
          expected = pattern[k][t - length[k] + 1] ^ (length[k] % 2 == 1);
          got = scan_out[k];
          compared[k]++;
          if (got !== 1'b0 && got !== 1'b1) unknown[k]++;
          if (got !== expected) begin
            if (mismatches[k] == 0) begin
              first_bad[k] = t;
              first_got[k] = got;
              first_expected[k] = expected;
            end
            mismatches[k]++;
          end
        end
      end
    end

    // REPORT
    shortest = longest;
    for (int k = 0; k < CHAINS; k++) begin
      total_compared += compared[k];
      if (length[k] < shortest) shortest = length[k];
      if (mismatches[k] != 0) begin
        problems++;
        $display("FAIL scan_flush: chain %0d (length %0d) %0d of %0d bits wrong, %0d unknown, first after edge %0d: %b, expected %b",
                 k, length[k], mismatches[k], compared[k], unknown[k], first_bad[k], first_got[k], first_expected[k]);
      end
    end
    lengths = "";
    for (int k = 0; k < CHAINS; k++) lengths = {lengths, $sformatf(" %0d", length[k])};
    $display("NOTE scan_flush: chain lengths%s", lengths);
    if (problems == 0)
      $display("PASS scan_flush: %0d chains of %0d to %0d flops (%0d in all) flushed with %0d bits each, %0d bits compared, none wrong or unknown",
               CHAINS, shortest, longest, flops, edges, total_compared);
    else
      $display("FAIL scan_flush: %0d of %0d chains wrong", problems, CHAINS);
    $finish;
  end

endmodule
