// Instruction cache and per-lane line buffers that feed the lanes one word a cycle.
module evt_fetch
  import evt_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // LANES
  input  logic [LANES-1:0]              if_req,
  input  logic [LANES-1:0][15:2]        if_pc,
  output logic [LANES-1:0]              if_valid,
  output logic [LANES-1:0][31:0]        if_instr,

  // PREFETCH HINTS
  input  logic [LANES-1:0]              slot_valid,
  input  logic [LANES-1:0][13:0]        slot_entry,
  input  logic                          head_valid,
  input  logic [13:0]                   head_entry,
  input  logic                          head1_valid,
  input  logic [13:0]                   head1_entry,

  // FILLS
  output logic                          fill_req,
  output logic [11:0]                   fill_req_line,
  input  logic                          fill_ack,
  input  logic                          fill_valid,
  input  logic [11:0]                   fill_line,
  input  logic [127:0]                  fill_data,

  // BIST
  input  bist_bus_t                     bist,
  output logic                          bist_fail
);

  localparam int BUFFERS = 4;                // per lane: current, next, entry, entry + 1
  localparam int WANTS = 4;

  // LINE BUFFERS
  logic [LANES-1:0][BUFFERS-1:0]          buffer_valid;
  logic [LANES-1:0][BUFFERS-1:0][11:0]    buffer_line;
  logic [LANES-1:0][BUFFERS-1:0][11:0]    buffer_before;  // buffer_line - 1
  logic [LANES-1:0][BUFFERS-1:0][127:0]   buffer_data;
  logic [LANES-1:0][BUFFERS-1:0][3:0]     buffer_yield;   // word holds a YIELD or YIELD_TERM

  // CACHE READ PIPELINE
  logic                 read_valid;          // macro data of this line arrives now
  logic [11:0]          read_line;
  logic [11:0]          read_before;         // read_line - 1
  logic [LANES-1:0]     read_lanes;          // lanes that asked for it
  logic [127:0]         macro_rdata;
  logic                 read_hit;

  // TAGS
  logic [255:0]         tag_valid;
  logic [3:0]           tag [256];

  // FILL STATE
  logic                 fill_wait;           // acknowledged, data not yet back
  logic                 fill_busy;
  logic                 fill_start;
  logic [11:0]          fill_before;         // fill_req_line - 1

  // ARBITRATION
  logic [LANES-1:0]     request;
  logic [LANES-1:0]     critical;            // the lane loses a cycle unless this read goes now
  logic [LANES-1:0]     contender;
  logic [11:0]          request_line [LANES];
  logic [11:0]          request_before [LANES];
  logic [LANES-1:0]     grant;
  logic [LANES-1:0]     pointer;             // one-hot, the lane served first
  logic                 read_enable;
  logic [11:0]          selected_line;
  logic [11:0]          selected_before;
  logic [LANES-1:0]     same_line [LANES];

  // A store of any width with base x0 to window offset 0x030 or 0x034.
  localparam logic [31:0] YIELD_MASK  = 32'hFE07_CC7F;   // imm[11:5], rs1[3:0], funct3[2], imm[4:3], opcode
  localparam logic [31:0] YIELD_MATCH = 32'h8200_0823;

  function automatic logic is_yield(input logic [31:0] instr);
    return ((instr & YIELD_MASK) == YIELD_MATCH) & (instr[13:12] != 2'b11);
  endfunction

  assign fill_busy = fill_req | fill_wait;

  // A read that arrives in a fill's cycle was made before the fill of its index.
  logic read_refilled;

  assign read_refilled = fill_valid & (read_line[7:0] == fill_line[7:0]);

  // LANE LOOKUP AND WANTED LINES
  // The lines a lane may want are the fetch line, the head's entry line, the entry line of head+1
  // and the slot's entry line, each with the line after it. All eight come from flops, so they are
  // compared with the buffers, the read in flight and the fill before if_req picks four of them.
  // A following line is compared as its base line against the stored line minus one, which keeps
  // the incrementers out of the compares.
  localparam int CANDIDATES = 8;
  localparam int C_FETCH = 0;
  localparam int C_HEAD = 2;
  localparam int C_HEAD1 = 4;
  localparam int C_SLOT = 6;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [11:0]                         line [CANDIDATES];
    logic [11:0]                         line_before [CANDIDATES];   // line - 1
    logic [CANDIDATES-1:0][BUFFERS-1:0]  match;
    logic [CANDIDATES-1:0]               present;
    logic [CANDIDATES-1:0]               reading;     // line of the read now arriving
    logic [CANDIDATES-1:0]               open;        // neither buffered, nor read, nor filled
    logic [BUFFERS-1:0]                  hit;
    logic                                bypass;
    logic [3:0]                          yield_ahead;
    logic                                read_present;
    logic [BUFFERS-1:0]                  write;

    assign line[C_FETCH] = if_pc[lane][15:4];
    assign line[C_HEAD] = head_entry[13:2];
    assign line[C_HEAD1] = head1_entry[13:2];
    assign line[C_SLOT] = slot_entry[lane][13:2];

    for (genvar pair = 0; pair < CANDIDATES; pair += 2) begin : g_next
      assign line[pair + 1] = line[pair] + 12'd1;
      assign line_before[pair] = line[pair] - 12'd1;
      assign line_before[pair + 1] = line[pair];
    end

    always_comb begin
      for (int candidate = 0; candidate < CANDIDATES; candidate += 2) begin
        for (int slot = 0; slot < BUFFERS; slot++) begin
          match[candidate][slot] = buffer_valid[lane][slot] & (buffer_line[lane][slot] == line[candidate]);
          match[candidate + 1][slot] = buffer_valid[lane][slot] & (buffer_before[lane][slot] == line[candidate]);
        end
        reading[candidate] = read_line == line[candidate];
        reading[candidate + 1] = read_before == line[candidate];
        open[candidate] = ~(fill_busy & (fill_req_line == line[candidate]));
        open[candidate + 1] = ~(fill_busy & (fill_before == line[candidate]));
      end
      for (int candidate = 0; candidate < CANDIDATES; candidate++) begin
        present[candidate] = |match[candidate];
        open[candidate] = open[candidate] & ~present[candidate] & ~(read_valid & reading[candidate]);
      end
    end

    assign hit = match[C_FETCH];

    // A line arriving from the cache serves the lane in the same cycle, one
    // cycle before it sits in a buffer, so a late read costs no issue cycle.
    assign bypass = read_valid & read_hit & reading[C_FETCH];

    always_comb begin
      yield_ahead = '0;
      if_instr[lane] = {32{bypass}} & macro_rdata[if_pc[lane][3:2] * 32 +: 32];
      for (int slot = 0; slot < BUFFERS; slot++) begin
        yield_ahead |= {4{hit[slot]}} & buffer_yield[lane][slot];
        if_instr[lane] |= {32{hit[slot]}} & buffer_data[lane][slot][if_pc[lane][3:2] * 32 +: 32];
      end
    end

    assign if_valid[lane] = if_req[lane] & (|hit | bypass);

    always_comb begin
      read_present = 1'b0;
      for (int slot = 0; slot < BUFFERS; slot++) begin
        read_present |= buffer_valid[lane][slot] & (buffer_line[lane][slot] == read_line);
      end
    end

    // Everything that if_req decides is worked out for both of its values, and if_req picks one
    // at the end, because it comes from the lane's start logic late in the cycle.
    logic [1:0]           request_for;
    logic [11:0]          request_line_for [2];
    logic [11:0]          request_before_for [2];
    logic [1:0]           critical_for;
    logic [BUFFERS-1:0]   write_for [2];

    for (genvar asked = 0; asked < 2; asked++) begin : g_asked
      logic [11:0]                    want_line [WANTS];
      logic [11:0]                    want_before [WANTS];
      logic [WANTS-1:0]               want_valid;
      logic [WANTS-1:0]               want_open;
      logic [WANTS-1:0]               want_reading;
      logic [WANTS-1:0][BUFFERS-1:0]  want_match;
      logic [WANTS-1:0]               need;
      logic [BUFFERS-1:0]             kept;
      logic [BUFFERS-1:0]             free;
      logic                           busy;
      logic                           switching;
      logic                           read_wanted;
      logic                           take;
      logic [2:0]                     first;      // candidate of the first pair
      logic [2:0]                     second;     // candidate of the second pair

      // A lane with an empty slot follows the queue head, so the entry lines of
      // the next dispatched event are already here when it reaches the slot. An
      // event can wait at the head for its lane's slot, and it then arrives too
      // late to be read in time among the other lanes' requests.
      assign busy = (asked == 1) | slot_valid[lane];

      always_comb begin
        first = busy ? 3'(C_FETCH) : 3'(C_HEAD);
        second = slot_valid[lane] ? 3'(C_SLOT) : (asked == 1) ? 3'(C_HEAD) : 3'(C_HEAD1);
        for (int want = 0; want < WANTS; want++) begin
          logic [2:0] candidate;
          candidate = (want < 2 ? first : second) + 3'(want % 2);
          want_line[want] = line[candidate];
          want_before[want] = line_before[candidate];
          want_open[want] = open[candidate];
          want_reading[want] = reading[candidate];
          want_match[want] = match[candidate];
        end
      end

      // Skip the next line when the rest of this one holds a yield, so the slot's
      // entry lines are read instead and no read goes past the activation's end.
      assign switching = (asked == 0) | |(yield_ahead & (4'b1111 << if_pc[lane][3:2]));
      assign want_valid[0] = busy ? (asked == 1) : head_valid;
      assign want_valid[1] = busy ? ~switching : head_valid;
      assign want_valid[2] = slot_valid[lane] | (busy ? head_valid : head1_valid);
      assign want_valid[3] = want_valid[2];

      // Lines already on their way or waiting for a fill are not asked for again.
      assign need = want_valid & want_open;

      always_comb begin
        request_for[asked] = 1'b0;
        request_line_for[asked] = want_line[0];
        request_before_for[asked] = want_before[0];
        for (int want = WANTS - 1; want >= 0; want--) begin
          if (need[want]) begin
            request_for[asked] = 1'b1;
            request_line_for[asked] = want_line[want];
            request_before_for[asked] = want_before[want];
          end
        end
      end

      // The current line, the next one from the last word of a line, and the
      // entry line in the cycle before a start cannot wait another cycle.
      if (asked == 1) begin : g_fetching
        assign critical_for[asked] = need[0] | need[1] & (if_pc[lane][3:2] == 2'd3);
      end else begin : g_idle
        assign critical_for[asked] = need[2] & slot_valid[lane];
      end

      // LINE DELIVERY
      always_comb begin
        kept = '0;
        for (int want = 0; want < WANTS; want++) begin
          kept |= {BUFFERS{want_valid[want]}} & want_match[want];
        end
      end

      assign read_wanted = read_lanes[lane] | |(want_valid & want_reading);
      assign free = ~kept;
      assign take = read_valid & read_hit & read_wanted & ~read_present & |free;
      assign write_for[asked] = {BUFFERS{take}} & free & ~(free - 1'b1);
    end

    assign request[lane] = request_for[if_req[lane]];
    assign request_line[lane] = request_line_for[if_req[lane]];
    assign request_before[lane] = request_before_for[if_req[lane]];
    assign critical[lane] = critical_for[if_req[lane]];
    assign write = write_for[if_req[lane]];

    // A fill rewrites its cache index, so every buffer that copies that index is emptied, and a
    // buffer written in the fill's cycle from the read before it stays empty.
    for (genvar slot = 0; slot < BUFFERS; slot++) begin : g_buffer
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          buffer_valid[lane][slot] <= 1'b0;
        end else if (write[slot]) begin
          buffer_valid[lane][slot] <= ~read_refilled;
        end else if (fill_valid && buffer_line[lane][slot][7:0] == fill_line[7:0]) begin
          buffer_valid[lane][slot] <= 1'b0;
        end
      end

      always_ff @(posedge clk) begin
        if (write[slot]) begin
          buffer_line[lane][slot] <= read_line;
          buffer_before[lane][slot] <= read_before;
          buffer_data[lane][slot] <= macro_rdata;
          for (int word = 0; word < 4; word++) begin
            buffer_yield[lane][slot][word] <= is_yield(macro_rdata[word * 32 +: 32]);
          end
        end
      end
    end
  end

  // ROUND ROBIN OVER LANES
  assign contender = |critical ? critical : request;

  always_comb begin
    grant = '0;
    for (int first = 0; first < LANES; first++) begin
      for (int offset = LANES - 1; offset >= 0; offset--) begin
        if (pointer[first] & contender[(first + offset) % LANES]) begin
          grant = '0;
          grant[(first + offset) % LANES] = 1'b1;
        end
      end
    end
  end

  always_comb begin
    selected_line = '0;
    selected_before = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      selected_line |= {12{grant[lane]}} & request_line[lane];
      selected_before |= {12{grant[lane]}} & request_before[lane];
    end
  end

  // Fills own the macro in their cycle.
  assign read_enable = |request & ~fill_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= LANES'(1);
    end else if (read_enable) begin
      pointer <= {grant[LANES-2:0], grant[LANES-1]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= read_enable;
    end
  end

  // Lanes that ask for the granted line get it too. The line compares run
  // beside the arbiter rather than after it.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      same_line[lane] = '0;
      for (int other = 0; other < LANES; other++) begin
        same_line[lane][other] = request[lane] & (request_line[lane] == request_line[other]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_enable) begin
      read_line <= selected_line;
      read_before <= selected_before;
      for (int lane = 0; lane < LANES; lane++) begin
        read_lanes[lane] <= |(same_line[lane] & grant);
      end
    end
  end

  // INSTRUCTION CACHE
  evt_sram_256x128 u_icache (
    .clk       (clk),
    .ce        (fill_valid | read_enable),
    .we        (fill_valid),
    .addr      (fill_valid ? fill_line[7:0] : selected_line[7:0]),
    .wdata     (fill_data),
    .rdata     (macro_rdata),
    .bist      (bist),
    .bist_fail (bist_fail)
  );

  // TAGS
  assign read_hit = tag_valid[read_line[7:0]] & (tag[read_line[7:0]] == read_line[11:8]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid <= '0;
    end else if (fill_valid) begin
      tag_valid[fill_line[7:0]] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_valid) begin
      tag[fill_line[7:0]] <= fill_line[11:8];
    end
  end

  // FILL REQUEST
  // One fill is outstanding at a time. A miss seen while one is busy is dropped,
  // and the lane asks for the line again later.
  assign fill_start = read_valid & ~read_hit & ~fill_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_req <= 1'b0;
    end else if (fill_start) begin
      fill_req <= 1'b1;
    end else if (fill_ack) begin
      fill_req <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_wait <= 1'b0;
    end else if (fill_req & fill_ack) begin
      fill_wait <= 1'b1;
    end else if (fill_valid) begin
      fill_wait <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_start) begin
      fill_req_line <= read_line;
      fill_before <= read_before;
    end
  end

endmodule
