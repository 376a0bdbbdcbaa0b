// RV32E lane with a five-stage pipeline and two register banks.
module evt_lane
  import evt_pkg::*;
#(
  /* verilator lint_off UNUSEDPARAM */
  parameter int LANE = 0
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_mode,
  input  logic [8:0]           tile_id,

  // NEXT-EVENT SLOT
  input  logic                 slot_valid,
  input  logic [TID_W-1:0]     slot_thread,
  input  logic [13:0]          slot_entry,
  input  logic                 slot_bank,
  input  logic                 slot_same,
  input  logic [127:0]         slot_operands,

  // BANK LOAD AND WRITE-BACK
  input  logic                 load_valid,
  input  logic                 load_bank,
  input  logic [CTX_W-1:0]     load_regs,
  input  logic                 wb_bank,
  output logic [CTX_W-1:0]     wb_regs,

  // ACTIVATION
  output logic                 start,
  output logic                 yield,
  output logic                 yield_term,
  output logic                 yield_read,
  output logic [TID_W-1:0]     yield_thread,
  output logic                 yield_bank,
  output logic                 drained,
  output logic                 drained_bank,

  // FETCH
  output logic                 if_req,
  output logic [15:2]          if_pc,
  input  logic                 if_valid,
  input  logic [31:0]          if_instr,

  // SCRATCHPAD
  output logic                 dm_req,
  output logic                 dm_we,
  output logic [12:0]          dm_addr,
  output logic [31:0]          dm_wdata,
  output logic [1:0]           dm_size,
  input  logic                 dm_gnt,
  input  logic [31:0]          dm_rdata,

  // REGISTER WINDOW
  output logic                 win_valid,
  output logic [5:0]           win_index,
  output logic [31:0]          win_data,
  output logic [TID_W-1:0]     win_thread,
  input  logic                 win_ready,
  input  logic                 msg_clear,
  input  logic                 mem_clear,
  output logic                 held,
  output logic                 err_second_read,
  output logic                 retire
);

  // OPCODES
  localparam logic [6:0] OP_LUI    = 7'b0110111;
  localparam logic [6:0] OP_AUIPC  = 7'b0010111;
  localparam logic [6:0] OP_JAL    = 7'b1101111;
  localparam logic [6:0] OP_JALR   = 7'b1100111;
  localparam logic [6:0] OP_BRANCH = 7'b1100011;
  localparam logic [6:0] OP_LOAD   = 7'b0000011;
  localparam logic [6:0] OP_STORE  = 7'b0100011;
  localparam logic [6:0] OP_IMM    = 7'b0010011;
  localparam logic [6:0] OP_REG    = 7'b0110011;

  // ACTIVATION STATE
  logic                running;              // fetching for the current activation
  logic                current_bank;
  logic [TID_W-1:0]    bank_thread [2];
  logic [13:0]         pc;                   // word fetched in this cycle
  logic                slot_seen;            // slot_valid in the last cycle
  logic                read_made;            // MEM_READ passed execute in this activation
  logic                same_start;

  // PIPELINE REGISTERS
  logic                decode_valid;
  logic [31:0]         decode_instr;
  logic [13:0]         decode_pc;
  logic                decode_yield_held;    // decode holds a yield, kept in a flop for fetch

  logic                execute_valid;
  logic [31:0]         execute_a;
  logic [31:0]         execute_b;
  logic [31:0]         execute_store_data;
  logic [13:0]         execute_pc_next;
  logic [13:0]         execute_target;       // branch and JAL target
  logic [2:0]          execute_function;     // ALU function, funct3 coding
  logic [2:0]          execute_funct3;       // branch condition or access size
  logic                execute_subtract;
  logic                execute_arith;
  logic                execute_jump;
  logic                execute_jalr;
  logic                execute_branch;
  logic                execute_load;
  logic                execute_store;
  logic                execute_base_x0;
  logic                execute_mem_read_x0;
  logic                execute_send_x0;      // SEND_OP0 to SEND_HI through x0
  logic                execute_mem_x0;       // MEM_ADDR, MEM_READ or MEM_WRITE through x0
  logic [3:0]          execute_rd;
  logic                execute_rd_enable;
  logic                execute_bank;
  logic                execute_leave;        // yield that leaves its bank

  logic                memory_valid;
  logic [31:0]         memory_result;        // ALU result or access address
  logic [31:0]         memory_store_data;
  logic [2:0]          memory_funct3;
  logic                memory_load;
  logic                memory_scratchpad;
  logic                memory_window_load;
  logic                memory_send;
  logic                memory_second_read;
  logic                memory_yield;         // yield through a base register
  logic [3:0]          memory_rd;
  logic                memory_rd_enable;
  logic                memory_bank;
  logic                memory_leave;

  logic                writeback_valid;
  logic [31:0]         writeback_result;
  logic [2:0]          writeback_funct3;
  logic                writeback_load;
  logic [3:0]          writeback_rd;
  logic                writeback_rd_enable;
  logic                writeback_bank;
  logic                writeback_leave;

  // PIPELINE CONTROL
  logic                memory_wait;
  logic                execute_free;
  logic                execute_go;
  logic                execute_redirect;
  logic                execute_unsafe;     // may redirect, so a yield in decode waits
  logic                memory_may_wait;
  logic                redirect;           // instruction now in memory redirected, younger ones are dropped
  logic                redirect_next;
  logic [13:0]         redirect_target;
  logic                running_next;
  logic                decode_go;
  logic                decode_open;
  logic                decode_yield;
  logic                decode_yield_go;
  logic                memory_yield_go;
  logic                hazard;
  logic                fetch_take;

  // REGISTER BANKS
  logic [1:0][15:0][31:0] register_file;     // entry 0 of each bank is x0
  logic [31:0]         writeback_data;

  // The operands of a same-thread event are newer than any result of the old
  // activation still in flight, so those results for a0 to a3 of that bank are
  // dropped and the yield there no longer counts as leaving the bank.
  function automatic logic keep_write(input logic enable, input logic [3:0] rd, input logic bank);
    logic operand_register;
    operand_register = (rd >= 4'd10) & (rd <= 4'd13);
    return enable & ~(same_start & (bank == slot_bank) & operand_register);
  endfunction

  function automatic logic keep_leave(input logic leave, input logic bank);
    return leave & ~(same_start & (bank == slot_bank));
  endfunction

  // A store of any width with base x0 to window offset 0x030 or 0x034.
  localparam logic [31:0] YIELD_MASK  = 32'hFE07_CC7F;   // imm[11:5], rs1[3:0], funct3[2], imm[4:3], opcode
  localparam logic [31:0] YIELD_MATCH = 32'h8200_0823;

  function automatic logic is_yield(input logic [31:0] instr);
    return ((instr & YIELD_MASK) == YIELD_MATCH) & (instr[13:12] != 2'b11);
  endfunction

  // ACTIVATION START
  // The fetch address is a flop, and pc takes the slot's entry point in every cycle in which the
  // lane will not run. A same-thread event written into the slot at the last edge is therefore
  // held for one cycle, because pc still has the entry point of the slot before it.
  assign start = slot_valid & ~running & ~(memory_valid & memory_yield) & ~(slot_same & ~slot_seen);
  assign same_start = start & slot_same;
  assign running_next = start | (running & ~(decode_yield_go | (redirect & memory_yield)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      slot_seen <= 1'b0;
    end else begin
      running <= running_next;
      slot_seen <= slot_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      current_bank <= slot_bank;
      bank_thread[slot_bank] <= slot_thread;
    end
  end

  // FETCH
  logic [13:0] pc_following;

  assign if_pc = pc;
  assign pc_following = pc + 14'd1;
  assign if_req = start | (running & ~(decode_valid & decode_yield_held & ~redirect) & ~(redirect & memory_yield));
  assign decode_open = ~decode_valid | decode_go | redirect;
  assign fetch_take = if_req & if_valid & decode_open;

  always_ff @(posedge clk) begin
    if (!running_next) begin
      pc <= slot_entry;
    end else if (redirect_next) begin
      pc <= redirect_target;
    end else if (fetch_take) begin
      pc <= pc_following;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decode_valid <= 1'b0;
    end else if (decode_open) begin
      decode_valid <= fetch_take;
    end
  end

  always_ff @(posedge clk) begin
    if (decode_open) begin
      decode_instr <= if_instr;
      decode_pc <= if_pc;
      decode_yield_held <= is_yield(if_instr);
    end
  end

  // DECODE FIELDS
  logic [6:0]  opcode;
  logic [2:0]  funct3;
  logic [6:0]  funct7;
  logic [3:0]  rd;
  logic [3:0]  rs1;
  logic [3:0]  rs2;
  logic [31:0] imm_i;
  logic [31:0] imm_s;
  logic [31:0] imm_u;
  logic [13:0] branch_offset;                // word offsets, bit 1 of the byte offset is dropped
  logic [13:0] jump_offset;

  assign opcode = decode_instr[6:0];
  assign funct3 = decode_instr[14:12];
  assign funct7 = decode_instr[31:25];
  assign rd = decode_instr[10:7];
  assign rs1 = decode_instr[18:15];
  assign rs2 = decode_instr[23:20];
  assign imm_i = {{20{decode_instr[31]}}, decode_instr[31:20]};
  assign imm_s = {{20{decode_instr[31]}}, decode_instr[31:25], decode_instr[11:7]};
  assign imm_u = {decode_instr[31:12], 12'd0};
  assign branch_offset = {{4{decode_instr[31]}}, decode_instr[7], decode_instr[30:25], decode_instr[11:9]};
  assign jump_offset = {decode_instr[15:12], decode_instr[20], decode_instr[30:22]};

  // INSTRUCTION CLASSES
  logic is_lui;
  logic is_auipc;
  logic is_jal;
  logic is_jalr;
  logic is_branch;
  logic is_load;
  logic is_store;
  logic is_imm;
  logic is_reg;
  logic uses_rs1;
  logic uses_rs2;
  logic writes_rd;
  logic window_x0;
  logic decode_term;
  logic decode_mem_read;
  logic decode_send;
  logic decode_mem;

  assign is_lui = opcode == OP_LUI;
  assign is_auipc = opcode == OP_AUIPC;
  assign is_jal = opcode == OP_JAL;
  assign is_jalr = (opcode == OP_JALR) & (funct3 == 3'b000);
  assign is_branch = (opcode == OP_BRANCH) & (funct3[2:1] != 2'b01);
  assign is_load = (opcode == OP_LOAD) & (funct3[1:0] != 2'b11) & ~(funct3[2] & funct3[1]);
  assign is_store = (opcode == OP_STORE) & ~funct3[2] & (funct3[1:0] != 2'b11);
  assign is_imm = (opcode == OP_IMM) & ((funct3[1:0] != 2'b01) | (funct7 == 7'h00) | ((funct7 == 7'h20) & funct3[2]));
  assign is_reg = (opcode == OP_REG) & ((funct7 == 7'h00) | ((funct7 == 7'h20) & ((funct3 == 3'b000) | (funct3 == 3'b101))));

  // A store with base x0 and imm[11] set addresses the window directly.
  assign window_x0 = is_store & (rs1 == 4'd0) & imm_s[11] & (imm_s[10:8] == 3'd0);
  assign decode_yield = decode_yield_held;
  assign decode_term = imm_s[2];
  assign decode_mem_read = window_x0 & (imm_s[7:2] == WIN_MEM_READ);
  assign decode_send = window_x0 & (imm_s[7:2] <= WIN_SEND_HI);
  assign decode_mem = window_x0 & ((imm_s[7:2] == WIN_MEM_ADDR) | (imm_s[7:2] == WIN_MEM_READ) | (imm_s[7:2] == WIN_MEM_WRITE));

  assign uses_rs1 = is_jalr | is_branch | is_load | is_store | is_imm | is_reg;
  assign uses_rs2 = is_branch | is_reg | (is_store & ~decode_yield);
  assign writes_rd = (is_lui | is_auipc | is_jal | is_jalr | is_load | is_imm | is_reg) & (rd != 4'd0);

  // REGISTER READ AND FORWARDING
  logic [3:0]  source [2];
  logic [31:0] operand [2];
  logic [1:0]  load_conflict;
  logic [31:0] execute_result;

  assign source[0] = rs1;
  assign source[1] = rs2;

  for (genvar port = 0; port < 2; port++) begin : g_read
    logic        from_execute;
    logic        from_memory;
    logic        from_writeback;
    logic [31:0] bank_value;

    always_comb begin
      bank_value = '0;
      for (int index = 1; index < 16; index++) begin
        bank_value |= {32{source[port] == 4'(index)}} & register_file[current_bank][index];
      end
    end

    // Only writeback can hold a result of the previous activation while decode holds
    // the next one, because the yield and the switch bubble sit between them.
    assign from_execute = execute_valid & execute_rd_enable & (execute_rd == source[port]);
    assign from_memory = memory_valid & memory_rd_enable & (memory_rd == source[port]);
    assign from_writeback = writeback_valid & writeback_rd_enable & (writeback_bank == current_bank) & (writeback_rd == source[port]);
    assign load_conflict[port] = (from_execute & execute_load) | (from_memory & memory_load);

    // A one-hot AND-OR picks the source, so the loaded word, which arrives last, meets one level.
    logic [3:0] pick;

    assign pick[0] = from_execute;
    assign pick[1] = ~from_execute & from_memory;
    assign pick[2] = ~from_execute & ~from_memory & from_writeback;
    assign pick[3] = ~from_execute & ~from_memory & ~from_writeback;
    assign operand[port] = ({32{pick[0]}} & execute_result) | ({32{pick[1]}} & memory_result)
                         | ({32{pick[2]}} & writeback_data) | ({32{pick[3]}} & bank_value);
  end

  // DECODE HANDSHAKE
  assign hazard = (uses_rs1 & load_conflict[0]) | (uses_rs2 & load_conflict[1]);
  // A yield leaves decode only when flops show that execute will move and cannot redirect, which
  // keeps the scratchpad grant and the window compare out of the yield report. Behind a scratchpad
  // access or a store through a base register it waits one cycle more. It reads x0 alone, so it
  // never meets a load hazard.
  assign memory_may_wait = memory_valid & (memory_scratchpad | (memory_send & ~win_ready));
  // An activation ends only when none of its window stores can still wait, so the next activation
  // never waits behind one. A store through x0 in execute is taken in the next cycle when the flops
  // of the egress show no packet of its kind in the lane and the store in memory makes none. The
  // dispatcher gives no idle thread to a lane held this way.
  logic memory_hi;
  logic memory_mem_packet;

  assign memory_hi = memory_valid & memory_send & (win_index == WIN_SEND_HI);
  assign memory_mem_packet = memory_valid & memory_send & ((win_index == WIN_MEM_READ) | (win_index == WIN_MEM_WRITE));
  assign held = (memory_valid & memory_send & ~win_ready)
              | (execute_valid & execute_send_x0 & ~(msg_clear & ~memory_hi))
              | (execute_valid & execute_mem_x0 & ~(mem_clear & ~memory_mem_packet));
  assign decode_yield_go = decode_valid & decode_yield & ~redirect & ~execute_unsafe & ~(execute_valid & memory_may_wait) & ~held;
  assign decode_go = decode_yield ? decode_yield_go : decode_valid & execute_free & ~hazard & ~redirect;

  // EXECUTE REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      execute_valid <= 1'b0;
    end else if (execute_free) begin
      execute_valid <= decode_go;
    end else if (redirect) begin
      execute_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (execute_free) begin
      execute_a <= is_lui ? 32'd0 : is_auipc ? {16'd0, decode_pc, 2'b00} : operand[0];
      execute_b <= (is_reg | is_branch) ? operand[1] : is_store ? imm_s : (is_lui | is_auipc) ? imm_u : imm_i;
      execute_store_data <= operand[1];
      execute_pc_next <= decode_pc + 14'd1;
      execute_target <= decode_pc + (is_jal ? jump_offset : branch_offset);
      execute_function <= (is_imm | is_reg) ? funct3 : 3'b000;
      execute_funct3 <= funct3;
      execute_subtract <= is_branch | ((is_imm | is_reg) & (funct3[2:1] == 2'b01)) | (is_reg & funct7[5] & (funct3 == 3'b000));
      execute_arith <= funct7[5];
      execute_jump <= is_jal | is_jalr;
      execute_jalr <= is_jalr;
      execute_branch <= is_branch;
      execute_load <= is_load;
      execute_store <= is_store;
      execute_base_x0 <= rs1 == 4'd0;
      execute_mem_read_x0 <= decode_mem_read;
      execute_send_x0 <= decode_send;
      execute_mem_x0 <= decode_mem;
      execute_rd <= rd;
      execute_rd_enable <= keep_write(writes_rd, rd, current_bank);
      execute_bank <= current_bank;
      execute_leave <= keep_leave(decode_yield, current_bank);
    end else begin
      execute_rd_enable <= keep_write(execute_rd_enable, execute_rd, execute_bank);
      execute_leave <= keep_leave(execute_leave, execute_bank);
    end
  end

  // ALU
  logic [31:0] sum;
  logic        equal;
  logic        less_signed;
  logic        less_unsigned;
  logic [31:0] shift_left;
  logic [31:0] shift_right;
  logic [31:0] alu_result;
  logic        condition;

  assign sum = execute_a + (execute_b ^ {32{execute_subtract}}) + {31'd0, execute_subtract};
  assign equal = execute_a == execute_b;
  assign less_signed = (execute_a[31] == execute_b[31]) ? sum[31] : execute_a[31];
  assign less_unsigned = (execute_a[31] == execute_b[31]) ? sum[31] : execute_b[31];
  assign shift_left = execute_a << execute_b[4:0];
  assign shift_right = (execute_a >> execute_b[4:0]) | ({32{execute_arith & execute_a[31]}} & ~(32'hFFFF_FFFF >> execute_b[4:0]));

  always_comb begin
    case (execute_function)
      3'b000: alu_result = sum;
      3'b001: alu_result = shift_left;
      3'b010: alu_result = {31'd0, less_signed};
      3'b011: alu_result = {31'd0, less_unsigned};
      3'b100: alu_result = execute_a ^ execute_b;
      3'b101: alu_result = shift_right;
      3'b110: alu_result = execute_a | execute_b;
      default: alu_result = execute_a & execute_b;
    endcase
  end

  assign execute_result = execute_jump ? {16'd0, execute_pc_next, 2'b00} : alu_result;

  // BRANCHES AND WINDOW ACCESSES
  logic         window;
  logic         window_store;
  logic [5:0]   window_index;
  logic         send_index;
  logic         read_index;
  logic         yield_index;
  logic         low_carry;
  logic [31:11] carry_needed;

  assign condition = (execute_funct3[2] ? (execute_funct3[1] ? less_unsigned : less_signed) : equal) ^ execute_funct3[0];

  // Address bits 31:11 are all ones exactly when each bit gets the carry that
  // makes it one, which is checked bit by bit from the operands. This keeps the
  // window test off the 32-bit carry chain.
  assign low_carry = execute_a[10:0] > ~execute_b[10:0];
  assign carry_needed = ~(execute_a[31:11] ^ execute_b[31:11]);
  assign window = (low_carry == carry_needed[11]) & ((execute_a[30:11] & execute_b[30:11]) == carry_needed[31:12]);
  assign window_index = sum[7:2];
  assign window_store = execute_store & window & (sum[10:8] == 3'd0);
  assign send_index = ((window_index[5:3] == 3'd0) & (window_index[2:0] <= 3'd5)) | ((window_index[5:2] == 4'b0010) & (window_index[1:0] != 2'b11));
  assign read_index = window_index == WIN_MEM_READ;
  assign yield_index = window_index[5:1] == 5'b00110;

  assign memory_wait = (dm_req & ~dm_gnt) | (win_valid & ~win_ready);
  assign execute_free = ~execute_valid | ~memory_wait;
  assign execute_go = execute_valid & ~memory_wait;

  // A window store through a base register is known only here, so it redirects
  // like a taken branch and fetch restarts after it. The target goes into pc, so
  // the adder and compare stay out of fetch.
  assign execute_redirect = execute_jump | (execute_branch & condition) | (execute_store & window & ~execute_base_x0);
  assign execute_unsafe = execute_valid & (execute_jump | execute_branch | (execute_store & ~execute_base_x0));

  assign redirect_next = execute_go & ~redirect & execute_redirect;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      redirect <= 1'b0;
    end else begin
      redirect <= redirect_next;
    end
  end

  always_comb begin
    if (execute_store) begin
      redirect_target = execute_pc_next;
    end else if (execute_jalr) begin
      redirect_target = sum[15:2];
    end else begin
      redirect_target = execute_target;
    end
  end

  // MEMORY REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      memory_valid <= 1'b0;
    end else if (!memory_wait) begin
      memory_valid <= execute_go & ~redirect;
    end
  end

  always_ff @(posedge clk) begin
    if (!memory_wait) begin
      memory_result <= execute_result;
      memory_store_data <= execute_store_data;
      memory_funct3 <= execute_funct3;
      memory_load <= execute_load;
      memory_scratchpad <= (execute_load | execute_store) & ~window;
      memory_window_load <= execute_load & window;
      memory_send <= window_store & send_index & ~(read_index & read_made);
      memory_second_read <= window_store & read_index & read_made;
      memory_yield <= window_store & yield_index & ~execute_base_x0;
      memory_rd <= execute_rd;
      memory_rd_enable <= keep_write(execute_rd_enable, execute_rd, execute_bank);
      memory_bank <= execute_bank;
      memory_leave <= keep_leave(execute_leave | (window_store & yield_index & ~execute_base_x0), execute_bank);
    end else begin
      memory_rd_enable <= keep_write(memory_rd_enable, memory_rd, memory_bank);
      memory_leave <= keep_leave(memory_leave, memory_bank);
    end
  end

  // MEMORY STAGE
  logic [31:0] window_value;
  logic        word_load;

  assign dm_req = memory_valid & memory_scratchpad;
  assign dm_we = ~memory_load;
  assign dm_addr = memory_result[12:0];
  assign dm_wdata = memory_store_data;
  assign dm_size = memory_funct3[1:0];

  assign win_valid = memory_valid & memory_send;
  assign win_index = memory_result[7:2];
  assign win_data = memory_store_data;
  assign win_thread = bank_thread[memory_bank];
  assign err_second_read = memory_valid & memory_second_read;

  assign word_load = memory_funct3 == 3'b010;

  always_comb begin
    window_value = '0;
    if (word_load & (memory_result[10:2] == {3'd0, WIN_THREAD_ID})) begin
      window_value = {{(32 - TID_W){1'b0}}, bank_thread[memory_bank]};
    end else if (word_load & (memory_result[10:2] == {3'd0, WIN_TILE_ID})) begin
      window_value = {23'd0, tile_id};
    end
  end

  // WRITEBACK REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writeback_valid <= 1'b0;
    end else begin
      writeback_valid <= memory_valid & ~memory_wait;
    end
  end

  always_ff @(posedge clk) begin
    writeback_result <= memory_window_load ? window_value : memory_result;
    writeback_funct3 <= memory_funct3;
    writeback_load <= memory_scratchpad & memory_load;
    writeback_rd <= memory_rd;
    writeback_rd_enable <= keep_write(memory_rd_enable, memory_rd, memory_bank);
    writeback_bank <= memory_bank;
    writeback_leave <= keep_leave(memory_leave, memory_bank);
  end

  // LOAD ALIGNMENT
  logic [7:0]  load_byte;
  logic [31:0] load_value;

  assign load_byte = dm_rdata[writeback_result[1:0] * 8 +: 8];

  always_comb begin
    case (writeback_funct3)
      3'b000: load_value = {{24{load_byte[7]}}, load_byte};
      3'b001: load_value = writeback_result[1] ? {{16{dm_rdata[31]}}, dm_rdata[31:16]} : {{16{dm_rdata[15]}}, dm_rdata[15:0]};
      3'b100: load_value = {24'd0, load_byte};
      3'b101: load_value = writeback_result[1] ? {16'd0, dm_rdata[31:16]} : {16'd0, dm_rdata[15:0]};
      default: load_value = dm_rdata;
    endcase
  end

  assign writeback_data = writeback_load ? load_value : writeback_result;

  assign retire = writeback_valid;
  assign drained = writeback_valid & keep_leave(writeback_leave, writeback_bank);
  assign drained_bank = writeback_bank;

  // YIELD
  assign memory_yield_go = memory_valid & memory_yield;
  assign yield = decode_yield_go | memory_yield_go;
  assign yield_term = decode_yield_go ? decode_term : memory_result[2];
  assign yield_read = read_made | (execute_valid & execute_mem_read_x0);
  assign yield_thread = bank_thread[current_bank];
  assign yield_bank = current_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_made <= 1'b0;
    end else if (yield) begin
      read_made <= 1'b0;
    end else if (execute_go & ~redirect & window_store & read_index) begin
      read_made <= 1'b1;
    end
  end

  // REGISTER BANK WRITES
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    assign register_file[bank][0] = '0;

    for (genvar index = 1; index < 16; index++) begin : g_register
      localparam int OPERAND = (index + 2) % 4;   // a0 is x10

      logic        load_write;
      logic        operand_write;
      logic        result_write;
      logic        gated_clk;
      logic [31:0] value;

      assign load_write = load_valid & (load_bank == bank);
      assign operand_write = same_start & (slot_bank == bank) & (index >= 10) & (index <= 13);
      assign result_write = writeback_valid & writeback_rd_enable & (writeback_bank == bank) & (writeback_rd == 4'(index));

      evt_clock_gate u_gate (
        .clk     (clk),
        .en      (load_write | operand_write | result_write),
        .test_en (scan_mode),
        .gclk    (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        if (load_write) begin
          value <= load_regs[(index - 1) * 32 +: 32];
        end else if (operand_write) begin
          value <= slot_operands[OPERAND * 32 +: 32];
        end else begin
          value <= writeback_data;
        end
      end

      assign register_file[bank][index] = value;
    end
  end

  // CONTEXT WRITE-BACK
  for (genvar index = 1; index < 16; index++) begin : g_wb_regs
    assign wb_regs[(index - 1) * 32 +: 32] = register_file[wb_bank][index];
  end

endmodule
