// IEEE 1149.1 test access port with the BIST instructions.
module evt_tap
  import evt_pkg::*;
(
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  input  logic        clk,
  input  logic        rst_n,
  input  logic [18:0] bist_status,
  output logic        bist_start,
  output logic        bist_abort
);

  // INSTRUCTIONS
  localparam logic [3:0] IR_IDCODE = 4'h1;
  localparam logic [3:0] IR_BIST_CTRL = 4'h8;
  localparam logic [3:0] IR_BIST_STATUS = 4'h9;

  // CONTROLLER STATES
  // Codes as in the state assignment example of IEEE 1149.1.
  localparam logic [3:0] TEST_LOGIC_RESET = 4'hF;
  localparam logic [3:0] RUN_TEST_IDLE = 4'hC;
  localparam logic [3:0] SELECT_DR = 4'h7;
  localparam logic [3:0] CAPTURE_DR = 4'h6;
  localparam logic [3:0] SHIFT_DR = 4'h2;
  localparam logic [3:0] EXIT1_DR = 4'h1;
  localparam logic [3:0] PAUSE_DR = 4'h3;
  localparam logic [3:0] EXIT2_DR = 4'h0;
  localparam logic [3:0] UPDATE_DR = 4'h5;
  localparam logic [3:0] SELECT_IR = 4'h4;
  localparam logic [3:0] CAPTURE_IR = 4'hE;
  localparam logic [3:0] SHIFT_IR = 4'hA;
  localparam logic [3:0] EXIT1_IR = 4'h9;
  localparam logic [3:0] PAUSE_IR = 4'hB;
  localparam logic [3:0] EXIT2_IR = 4'h8;
  localparam logic [3:0] UPDATE_IR = 4'hD;

  logic [3:0] state;
  logic [3:0] state_next;

  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      default:          state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  // The standard makes trst_n asynchronous, so the controller, the instruction and the BIST
  // requests take it without tck.
  logic [3:0] ir;
  logic [3:0] ir_shift;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
      ir <= IR_IDCODE;
    end else begin
      state <= state_next;
      if (state == TEST_LOGIC_RESET)
        ir <= IR_IDCODE;
      else if (state == UPDATE_IR)
        ir <= ir_shift;
    end
  end

  // INSTRUCTION SHIFT
  always_ff @(posedge tck) begin
    if (state == CAPTURE_IR)
      ir_shift <= 4'b0001;
    else if (state == SHIFT_IR)
      ir_shift <= {tdi, ir_shift[3:1]};
  end

  // DATA REGISTERS
  // One shift register serves every instruction, with tdi entering at the selected length.
  logic [31:0] dr;
  logic [18:0] status_sync;
  logic [18:0] status_last;
  logic [18:0] status_tck;

  evt_sync #(.WIDTH(19)) u_status_sync (
    .clk (tck),
    .d   (bist_status),
    .q   (status_sync)
  );

  // Several status bits change on one clk edge, and each bit's synchronizer may settle on either
  // side of it. A sample taken while they settle differs from the next one, so only a value that two
  // successive samples agree on is kept, and Capture-DR reads a state that BIST_STATUS held.
  always_ff @(posedge tck) begin
    status_last <= status_sync;
    if (status_sync == status_last)
      status_tck <= status_sync;
  end

  always_ff @(posedge tck) begin
    if (state == CAPTURE_DR) begin
      case (ir)
        IR_IDCODE:      dr <= IDCODE;
        IR_BIST_STATUS: dr <= {13'd0, status_tck};
        default:        dr <= '0;
      endcase
    end else if (state == SHIFT_DR) begin
      case (ir)
        IR_IDCODE:      dr <= {tdi, dr[31:1]};
        IR_BIST_STATUS: dr <= {13'd0, tdi, dr[18:1]};
        IR_BIST_CTRL:   dr <= {30'd0, tdi, dr[1]};
        default:        dr <= {31'd0, tdi};
      endcase
    end
  end

  // BIST REQUESTS
  // Each request is high for one tck period after Update-DR, which is many clk cycles, and clk
  // takes its rising edge. A trst_n can only clear a request, so it never reads as one.
  logic start_request;
  logic abort_request;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      start_request <= 1'b0;
      abort_request <= 1'b0;
    end else begin
      start_request <= (state == UPDATE_DR) & (ir == IR_BIST_CTRL) & dr[0];
      abort_request <= (state == UPDATE_DR) & (ir == IR_BIST_CTRL) & dr[1];
    end
  end

  // TEST DATA OUT
  logic tdo_q;

  always_ff @(negedge tck) begin
    tdo_q <= (state == SHIFT_IR) ? ir_shift[0] : dr[0];
  end

  assign tdo = tdo_q;

  // CLK SIDE
  // trst_n low also aborts a running BIST, so its falling edge, seen in clk, gives an abort pulse.
  logic [2:0] request_clk;                    // trst_n, abort and start in clk
  logic       start_seen;
  logic       abort_seen;
  logic       trst_seen_n;
  logic       start_pulse;
  logic       abort_pulse;

  evt_sync #(.WIDTH(3)) u_request_sync (
    .clk (clk),
    .d   ({trst_n, abort_request, start_request}),
    .q   (request_clk)
  );

  always_ff @(posedge clk) begin
    start_seen <= request_clk[0];
    abort_seen <= request_clk[1];
    trst_seen_n <= request_clk[2];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_pulse <= 1'b0;
      abort_pulse <= 1'b0;
    end else begin
      start_pulse <= request_clk[0] & ~start_seen;
      abort_pulse <= (request_clk[1] & ~abort_seen) | (trst_seen_n & ~request_clk[2]);
    end
  end

  assign bist_start = start_pulse;
  assign bist_abort = abort_pulse;

endmodule
