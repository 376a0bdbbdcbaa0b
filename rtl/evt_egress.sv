// Stages the lanes' sends and memory requests and arbitrates them onto msg_out and mem_req.
module evt_egress
  import evt_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic [GEN_W-1:0]              generation,
  input  logic [8:0]                    tile_id,
  input  logic [15:0]                   code_base,

  // LANE WINDOW STORES
  input  logic [LANES-1:0]              win_valid,
  input  logic [LANES-1:0][5:0]         win_index,
  input  logic [LANES-1:0][31:0]        win_data,
  input  logic [LANES-1:0][TID_W-1:0]   win_thread,
  output logic [LANES-1:0]              win_ready,
  output logic [LANES-1:0]              msg_clear,        // flops: the lane holds no message
  output logic [LANES-1:0]              mem_clear,        // flops: the lane holds no memory request

  // INSTRUCTION FILLS
  input  logic                          fill_req,
  input  logic [11:0]                   fill_req_line,
  output logic                          fill_ack,

  // MESSAGE OUT
  output logic                          msg_out_valid,
  input  logic                          msg_out_ready,
  output logic                          msg_out_head,
  output logic                          msg_out_class,
  output logic [FLIT_W-1:0]             msg_out_data,
  input  logic [1:0]                    msg_out_credit,

  // MEMORY REQUEST
  output logic                          mem_req_valid,
  input  logic                          mem_req_ready,
  output logic                          mem_req_head,
  output logic [FLIT_W-1:0]             mem_req_data,
  input  logic                          mem_req_credit
);

  // STAGING
  // Each lane has two message buffers, the staging words and one outgoing message. A SEND_HI copies
  // the staged words into the outgoing message when that is free, and otherwise leaves its message
  // in the staging words, which then take no store until it leaves or moves to the outgoing
  // message. A lane thus holds at most one message of each class, and a store waits at most until
  // a message of its own class leaves.
  logic [LANES-1:0][3:0][31:0]    send_op;
  logic [LANES-1:0][31:0]         send_lo;
  logic [LANES-1:0][31:0]         send_hi;
  logic [LANES-1:0]               send_class;      // class of the staged event word
  logic [LANES-1:0]               staged_pending;  // the staging words hold a message to send
  logic [LANES-1:0][3:0][31:0]    out_op;
  logic [LANES-1:0][63:0]         out_event;
  logic [LANES-1:0]               out_class;
  logic [LANES-1:0]               out_pending;
  logic [LANES-1:0]               move;            // staged message into the free outgoing one
  logic [LANES-1:0][31:2]         mem_addr;
  logic [LANES-1:0]               mem_pending;
  logic [LANES-1:0]               mem_read;
  logic [LANES-1:0][31:0]         mem_data;
  logic [LANES-1:0][TID_W-1:0]    mem_thread;
  logic [LANES-1:0]               accept;
  logic [LANES-1:0]               accept_hi;
  logic [LANES-1:0]               hi_ready;        // flops: a SEND_HI would be taken now
  logic [LANES-1:0]               stage_ready;     // flops: a staging store would be taken now
  logic [LANES-1:0]               mem_ready;       // flops: a memory store would be taken now
  logic [LANES-1:0]               is_hi;
  logic [LANES-1:0]               is_stage;
  logic [LANES-1:0]               is_mem;

  // MEM_ADDR, MEM_READ and MEM_WRITE wait while the lane's memory request has not left, because
  // their words are read again for the head and body flits.
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      send_class[l] = send_lo[l][EV_THREAD_LSB +: EV_THREAD_W] == TID_ALLOC;
      is_hi[l] = win_index[l] == WIN_SEND_HI;
      is_stage[l] = (win_index[l][5:3] == 3'd0) & (win_index[l][2:0] <= 3'd4);
      is_mem[l] = (win_index[l] == WIN_MEM_ADDR) | (win_index[l] == WIN_MEM_READ) | (win_index[l] == WIN_MEM_WRITE);
      win_ready[l] = is_hi[l] ? hi_ready[l] : is_stage[l] ? stage_ready[l] : is_mem[l] ? mem_ready[l] : 1'b1;
      move[l] = staged_pending[l] & ~out_pending[l];
    end
  end

  assign accept = win_valid & win_ready;
  assign accept_hi = accept & is_hi;

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (accept[l]) begin
        case (win_index[l])
          WIN_SEND_OP0: send_op[l][0] <= win_data[l];
          WIN_SEND_OP1: send_op[l][1] <= win_data[l];
          WIN_SEND_OP2: send_op[l][2] <= win_data[l];
          WIN_SEND_OP3: send_op[l][3] <= win_data[l];
          WIN_SEND_LO: send_lo[l] <= win_data[l];
          WIN_SEND_HI: send_hi[l] <= win_data[l];
          WIN_MEM_ADDR: mem_addr[l] <= win_data[l][31:2];
          WIN_MEM_READ,
          WIN_MEM_WRITE: begin
            mem_read[l] <= win_index[l] == WIN_MEM_READ;
            mem_data[l] <= win_data[l];
            mem_thread[l] <= win_thread[l];
          end
          default: ;
        endcase
      end
      if ((accept_hi[l] && !out_pending[l]) || move[l]) begin
        out_op[l] <= send_op[l];
        out_event[l] <= {accept_hi[l] ? win_data[l] : send_hi[l], send_lo[l]};
        out_class[l] <= send_class[l];
      end
    end
  end

  // MESSAGE ARBITRATION
  // The sources are the lanes' outgoing messages (source 2 * lane) and the staged messages that
  // wait beside them (source 2 * lane + 1), served in round-robin order among those whose class
  // holds a credit.
  localparam int SOURCES = 2 * LANES;

  logic               msg_valid_q;
  logic               msg_head_q;
  logic               msg_class_q;
  logic [FLIT_W-1:0]  msg_data_q;
  logic               msg_body;               // the body of msg_source goes next
  logic [2:0]         msg_source;
  logic [2:0]         msg_last;
  logic [1:0][2:0]    msg_credits;
  logic [1:0]         msg_credit_in;
  logic               msg_free;
  logic [SOURCES-1:0] source_class;
  logic [SOURCES-1:0] msg_eligible;
  logic               msg_found;
  logic [2:0]         msg_pick;
  logic               msg_start;
  logic               msg_body_go;

  assign msg_free = ~msg_valid_q | msg_out_ready;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      source_class[2 * l] = out_class[l];
      source_class[2 * l + 1] = send_class[l];
      msg_eligible[2 * l] = out_pending[l] & (msg_credits[out_class[l]] >= 3'd2);
      msg_eligible[2 * l + 1] = staged_pending[l] & out_pending[l] & (msg_credits[send_class[l]] >= 3'd2);
    end
    msg_found = 1'b0;
    msg_pick = msg_last;
    for (int offset = SOURCES; offset >= 1; offset--) begin
      if (msg_eligible[(int'(msg_last) + offset) % SOURCES]) begin
        msg_found = 1'b1;
        msg_pick = 3'((int'(msg_last) + offset) % SOURCES);
      end
    end
  end

  assign msg_body_go = msg_free & msg_body;
  assign msg_start = msg_free & ~msg_body & msg_found;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      msg_valid_q <= 1'b0;
      msg_body <= 1'b0;
      msg_last <= 3'(SOURCES - 1);
      msg_credits <= {2{3'(CREDITS)}};
      msg_credit_in <= '0;
    end
    else begin
      msg_credit_in <= msg_out_credit;
      for (int c = 0; c < 2; c++) begin
        msg_credits[c] <= msg_credits[c] + 3'(msg_credit_in[c])
                        - ((msg_start && source_class[msg_pick] == 1'(c)) ? 3'd2 : 3'd0);
      end
      if (msg_free) begin
        msg_valid_q <= msg_body | msg_found;
        msg_body <= msg_start;
      end
      if (msg_start) begin
        msg_last <= msg_pick;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (msg_body_go) begin
      msg_head_q <= 1'b0;
      msg_data_q <= msg_source[0] ? send_op[msg_source[2:1]] : out_op[msg_source[2:1]];
    end
    else if (msg_start) begin
      msg_head_q <= 1'b1;
      msg_class_q <= source_class[msg_pick];
      msg_data_q <= {64'd0, msg_pick[0] ? {send_hi[msg_pick[2:1]], send_lo[msg_pick[2:1]]} : out_event[msg_pick[2:1]]};
      msg_source <= msg_pick;
    end
  end

  assign msg_out_valid = msg_valid_q & rst_n;
  assign msg_out_head = msg_head_q;
  assign msg_out_class = msg_class_q;
  assign msg_out_data = msg_data_q;

  // MEMORY REQUEST ARBITRATION
  // Instruction fills go first, then the lanes in turn.
  logic               mem_valid_q;
  logic               mem_head_q;
  logic [FLIT_W-1:0]  mem_data_q;
  logic               mem_body;
  logic               mem_body_lane_valid;    // the body belongs to a lane request
  logic [1:0]         mem_lane;
  logic [1:0]         mem_last;
  logic [2:0]         mem_credits;
  logic               mem_credit_in;
  logic               mem_free;
  logic               mem_credit_ok;
  logic               mem_found;
  logic [1:0]         mem_pick;
  logic               fill_go;
  logic               lane_go;
  logic               mem_body_go;

  assign mem_free = ~mem_valid_q | mem_req_ready;
  assign mem_credit_ok = mem_credits >= 3'd2;

  always_comb begin
    mem_found = 1'b0;
    mem_pick = mem_last;
    for (int offset = LANES; offset >= 1; offset--) begin
      if (mem_pending[(int'(mem_last) + offset) % LANES]) begin
        mem_found = 1'b1;
        mem_pick = 2'((int'(mem_last) + offset) % LANES);
      end
    end
  end

  assign mem_body_go = mem_free & mem_body;
  assign fill_go = mem_free & ~mem_body & mem_credit_ok & fill_req;
  assign lane_go = mem_free & ~mem_body & mem_credit_ok & ~fill_req & mem_found;
  assign fill_ack = fill_go;

  logic [63:0]  continuation;
  logic [127:0] lane_head;
  logic [127:0] fill_head;

  always_comb begin
    continuation = '0;
    continuation[EV_ENTRY_LSB +: EV_ENTRY_W] = mem_data[mem_pick][EV_ENTRY_W-1:0];
    continuation[EV_COUNT_LSB +: EV_COUNT_W] = 3'd4;
    continuation[EV_THREAD_LSB +: EV_THREAD_W] = {1'b0, mem_thread[mem_pick]};
    continuation[EV_TILE_LSB +: EV_TILE_W] = tile_id;

    lane_head = '0;
    lane_head[MH_GEN_LSB +: GEN_W] = generation;
    if (mem_read[mem_pick]) begin
      lane_head[MH_ADDR_LSB +: 32] = {mem_addr[mem_pick][31:4], 4'd0};
      lane_head[MH_KIND_LSB +: 2] = KIND_READ;
      lane_head[MH_EVENT_LSB +: 64] = continuation;
    end
    else begin
      lane_head[MH_ADDR_LSB +: 32] = {mem_addr[mem_pick], 2'd0};
      lane_head[MH_KIND_LSB +: 2] = KIND_WRITE;
    end

    fill_head = '0;
    fill_head[MH_ADDR_LSB +: 32] = {code_base, fill_req_line, 4'd0};
    fill_head[MH_KIND_LSB +: 2] = KIND_FILL;
    fill_head[MH_GEN_LSB +: GEN_W] = generation;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_valid_q <= 1'b0;
      mem_body <= 1'b0;
      mem_last <= 2'(LANES - 1);
      mem_credits <= 3'(CREDITS);
      mem_credit_in <= 1'b0;
    end
    else begin
      mem_credit_in <= mem_req_credit;
      mem_credits <= mem_credits + 3'(mem_credit_in) - ((fill_go || lane_go) ? 3'd2 : 3'd0);
      if (mem_free) begin
        mem_valid_q <= mem_body | fill_go | lane_go;
        mem_body <= fill_go | lane_go;
      end
      if (lane_go) begin
        mem_last <= mem_pick;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (mem_body_go) begin
      mem_head_q <= 1'b0;
      mem_data_q <= (mem_body_lane_valid && !mem_read[mem_lane]) ? {96'd0, mem_data[mem_lane]} : '0;
    end
    else if (fill_go) begin
      mem_head_q <= 1'b1;
      mem_data_q <= fill_head;
      mem_body_lane_valid <= 1'b0;
    end
    else if (lane_go) begin
      mem_head_q <= 1'b1;
      mem_data_q <= lane_head;
      mem_body_lane_valid <= 1'b1;
      mem_lane <= mem_pick;
    end
  end

  assign mem_req_valid = mem_valid_q & rst_n;
  assign mem_req_head = mem_head_q;
  assign mem_req_data = mem_data_q;

  // PENDING REQUESTS AND WINDOW READY
  logic [LANES-1:0] out_pending_next;
  logic [LANES-1:0] out_class_next;
  logic [LANES-1:0] staged_pending_next;
  logic [LANES-1:0] mem_pending_next;
  logic [LANES-1:0] class_next;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      out_pending_next[l] = (out_pending[l] & ~(msg_body_go & (msg_source == 3'(2 * l))))
                          | (accept_hi[l] & ~out_pending[l]) | move[l];
      out_class_next[l] = ((accept_hi[l] & ~out_pending[l]) | move[l]) ? send_class[l] : out_class[l];
      staged_pending_next[l] = (staged_pending[l] & ~(msg_body_go & (msg_source == 3'(2 * l + 1))) & ~move[l])
                             | (accept_hi[l] & out_pending[l]);
      mem_pending_next[l] = (mem_pending[l] & ~(mem_body_go & mem_body_lane_valid & (mem_lane == 2'(l))))
                          | (accept[l] & ((win_index[l] == WIN_MEM_READ) | (win_index[l] == WIN_MEM_WRITE)));
      class_next[l] = (accept[l] & (win_index[l] == WIN_SEND_LO))
                    ? (win_data[l][EV_THREAD_LSB +: EV_THREAD_W] == TID_ALLOC) : send_class[l];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_pending <= '0;
      staged_pending <= '0;
      mem_pending <= '0;
      hi_ready <= '0;
      stage_ready <= '0;
      mem_ready <= '0;
      msg_clear <= '0;
    end
    else begin
      out_pending <= out_pending_next;
      staged_pending <= staged_pending_next;
      mem_pending <= mem_pending_next;
      hi_ready <= ~staged_pending_next & ~(out_pending_next & (out_class_next ~^ class_next));
      stage_ready <= ~staged_pending_next;
      mem_ready <= ~mem_pending_next;
      msg_clear <= ~staged_pending_next & ~out_pending_next;
    end
  end

  assign mem_clear = mem_ready;

endmodule
