package evt_model_pkg;
  import evt_pkg::*;

  // FAILURE ACCOUNTING
  int unsigned bench_failures = 0;
  int unsigned bench_fail_printed = 0;
  longint unsigned bench_cycle = 0;
  string bench_run = "";

  function automatic void bench_fail(string message);
    bench_failures++;
    if (bench_fail_printed < 40) begin
      $display("BENCH FAIL: cycle %0d: %s", bench_cycle, message);
      bench_fail_printed++;
    end
  endfunction

  function automatic void bench_fatal(string message);
    bench_fail(message);
    $display("BENCH FAIL: %0d failures in run %s", bench_failures, bench_run);
    $finish;
  endfunction

  // BENCH CONVENTIONS
  localparam logic [13:0] HELLO_ENTRY = 14'h3F0F;     // marks a new thread's first message
  localparam logic [13:0] REPLY_ENTRY = 14'h3E01;
  localparam logic [31:0] DATA_BASE = 32'h2000_0000;
  localparam logic [15:0] CODE_WINDOW = 16'h0012;
  localparam int WATCHDOG_CYCLES = 20000;

  // PORT TRANSFERS
  typedef struct {
    logic         klass;
    logic [127:0] head;
    logic [127:0] body;
    bit           with_head;
    bit           with_body;
    int           gap;
  } tx_packet_t;

  typedef struct {
    logic         klass;
    logic [127:0] head;
    logic [127:0] body;
    longint       head_edge;
  } rx_packet_t;

  typedef struct {
    logic [127:0] head;
    logic [127:0] body;
    longint       ready;
    int           epoch;
    int           thread;
    bit           head_only;                  // framing faults on mem_rsp
    bit           body_only;
  } response_t;

  // REGISTER NAMES
  localparam int ZERO = 0;
  localparam int RA = 1;
  localparam int SP = 2;
  localparam int GP = 3;
  localparam int TP = 4;
  localparam int T0 = 5;
  localparam int T1 = 6;
  localparam int T2 = 7;
  localparam int S0 = 8;
  localparam int S1 = 9;
  localparam int A0 = 10;
  localparam int A1 = 11;
  localparam int A2 = 12;
  localparam int A3 = 13;
  localparam int A4 = 14;
  localparam int A5 = 15;

  // WINDOW OFFSETS
  localparam int OFF_SEND_OP0 = 'h000;
  localparam int OFF_SEND_LO = 'h010;
  localparam int OFF_SEND_HI = 'h014;
  localparam int OFF_MEM_ADDR = 'h020;
  localparam int OFF_MEM_READ = 'h024;
  localparam int OFF_MEM_WRITE = 'h028;
  localparam int OFF_YIELD = 'h030;
  localparam int OFF_YIELD_TERM = 'h034;
  localparam int OFF_THREAD_ID = 'h040;
  localparam int OFF_TILE_ID = 'h044;

  // Immediate that reaches a window offset from base register x0.
  function automatic int win(int offset);
    return offset - 2048;
  endfunction

  // INSTRUCTION ENCODING
  function automatic logic [31:0] encode_r(int funct7, int rs2, int rs1, int funct3, int rd, logic [6:0] opcode);
    return {funct7[6:0], rs2[4:0], rs1[4:0], funct3[2:0], rd[4:0], opcode};
  endfunction

  function automatic logic [31:0] encode_i(int imm, int rs1, int funct3, int rd, logic [6:0] opcode);
    return {imm[11:0], rs1[4:0], funct3[2:0], rd[4:0], opcode};
  endfunction

  function automatic logic [31:0] encode_s(int imm, int rs2, int rs1, int funct3);
    return {imm[11:5], rs2[4:0], rs1[4:0], funct3[2:0], imm[4:0], 7'b0100011};
  endfunction

  function automatic logic [31:0] encode_b(int offset, int rs2, int rs1, int funct3);
    return {offset[12], offset[10:5], rs2[4:0], rs1[4:0], funct3[2:0], offset[4:1], offset[11], 7'b1100011};
  endfunction

  function automatic logic [31:0] rv_lui(int rd, int upper);
    return {upper[19:0], rd[4:0], 7'b0110111};
  endfunction

  function automatic logic [31:0] rv_auipc(int rd, int upper);
    return {upper[19:0], rd[4:0], 7'b0010111};
  endfunction

  function automatic logic [31:0] rv_jal(int rd, int offset);
    return {offset[20], offset[10:1], offset[11], offset[19:12], rd[4:0], 7'b1101111};
  endfunction

  function automatic logic [31:0] rv_jalr(int rd, int rs1, int imm);
    return encode_i(imm, rs1, 0, rd, 7'b1100111);
  endfunction

  function automatic logic [31:0] rv_beq(int rs1, int rs2, int offset);
    return encode_b(offset, rs2, rs1, 0);
  endfunction

  function automatic logic [31:0] rv_bne(int rs1, int rs2, int offset);
    return encode_b(offset, rs2, rs1, 1);
  endfunction

  function automatic logic [31:0] rv_blt(int rs1, int rs2, int offset);
    return encode_b(offset, rs2, rs1, 4);
  endfunction

  function automatic logic [31:0] rv_bge(int rs1, int rs2, int offset);
    return encode_b(offset, rs2, rs1, 5);
  endfunction

  function automatic logic [31:0] rv_bltu(int rs1, int rs2, int offset);
    return encode_b(offset, rs2, rs1, 6);
  endfunction

  function automatic logic [31:0] rv_bgeu(int rs1, int rs2, int offset);
    return encode_b(offset, rs2, rs1, 7);
  endfunction

  function automatic logic [31:0] rv_lb(int rd, int rs1, int imm);
    return encode_i(imm, rs1, 0, rd, 7'b0000011);
  endfunction

  function automatic logic [31:0] rv_lh(int rd, int rs1, int imm);
    return encode_i(imm, rs1, 1, rd, 7'b0000011);
  endfunction

  function automatic logic [31:0] rv_lw(int rd, int rs1, int imm);
    return encode_i(imm, rs1, 2, rd, 7'b0000011);
  endfunction

  function automatic logic [31:0] rv_lbu(int rd, int rs1, int imm);
    return encode_i(imm, rs1, 4, rd, 7'b0000011);
  endfunction

  function automatic logic [31:0] rv_lhu(int rd, int rs1, int imm);
    return encode_i(imm, rs1, 5, rd, 7'b0000011);
  endfunction

  function automatic logic [31:0] rv_sb(int rs2, int rs1, int imm);
    return encode_s(imm, rs2, rs1, 0);
  endfunction

  function automatic logic [31:0] rv_sh(int rs2, int rs1, int imm);
    return encode_s(imm, rs2, rs1, 1);
  endfunction

  function automatic logic [31:0] rv_sw(int rs2, int rs1, int imm);
    return encode_s(imm, rs2, rs1, 2);
  endfunction

  function automatic logic [31:0] rv_addi(int rd, int rs1, int imm);
    return encode_i(imm, rs1, 0, rd, 7'b0010011);
  endfunction

  function automatic logic [31:0] rv_slti(int rd, int rs1, int imm);
    return encode_i(imm, rs1, 2, rd, 7'b0010011);
  endfunction

  function automatic logic [31:0] rv_sltiu(int rd, int rs1, int imm);
    return encode_i(imm, rs1, 3, rd, 7'b0010011);
  endfunction

  function automatic logic [31:0] rv_xori(int rd, int rs1, int imm);
    return encode_i(imm, rs1, 4, rd, 7'b0010011);
  endfunction

  function automatic logic [31:0] rv_ori(int rd, int rs1, int imm);
    return encode_i(imm, rs1, 6, rd, 7'b0010011);
  endfunction

  function automatic logic [31:0] rv_andi(int rd, int rs1, int imm);
    return encode_i(imm, rs1, 7, rd, 7'b0010011);
  endfunction

  function automatic logic [31:0] rv_slli(int rd, int rs1, int shamt);
    return encode_r(0, shamt, rs1, 1, rd, 7'b0010011);
  endfunction

  function automatic logic [31:0] rv_srli(int rd, int rs1, int shamt);
    return encode_r(0, shamt, rs1, 5, rd, 7'b0010011);
  endfunction

  function automatic logic [31:0] rv_srai(int rd, int rs1, int shamt);
    return encode_r('h20, shamt, rs1, 5, rd, 7'b0010011);
  endfunction

  function automatic logic [31:0] rv_add(int rd, int rs1, int rs2);
    return encode_r(0, rs2, rs1, 0, rd, 7'b0110011);
  endfunction

  function automatic logic [31:0] rv_sub(int rd, int rs1, int rs2);
    return encode_r('h20, rs2, rs1, 0, rd, 7'b0110011);
  endfunction

  function automatic logic [31:0] rv_sll(int rd, int rs1, int rs2);
    return encode_r(0, rs2, rs1, 1, rd, 7'b0110011);
  endfunction

  function automatic logic [31:0] rv_slt(int rd, int rs1, int rs2);
    return encode_r(0, rs2, rs1, 2, rd, 7'b0110011);
  endfunction

  function automatic logic [31:0] rv_sltu(int rd, int rs1, int rs2);
    return encode_r(0, rs2, rs1, 3, rd, 7'b0110011);
  endfunction

  function automatic logic [31:0] rv_xor(int rd, int rs1, int rs2);
    return encode_r(0, rs2, rs1, 4, rd, 7'b0110011);
  endfunction

  function automatic logic [31:0] rv_srl(int rd, int rs1, int rs2);
    return encode_r(0, rs2, rs1, 5, rd, 7'b0110011);
  endfunction

  function automatic logic [31:0] rv_sra(int rd, int rs1, int rs2);
    return encode_r('h20, rs2, rs1, 5, rd, 7'b0110011);
  endfunction

  function automatic logic [31:0] rv_or(int rd, int rs1, int rs2);
    return encode_r(0, rs2, rs1, 6, rd, 7'b0110011);
  endfunction

  function automatic logic [31:0] rv_and(int rd, int rs1, int rs2);
    return encode_r(0, rs2, rs1, 7, rd, 7'b0110011);
  endfunction

  function automatic logic [31:0] rv_fence();
    return 32'h0ff0_000f;
  endfunction

  function automatic logic [31:0] rv_ecall();
    return 32'h0000_0073;
  endfunction

  function automatic logic [31:0] rv_ebreak();
    return 32'h0010_0073;
  endfunction

  function automatic logic [31:0] rv_csrrw(int rd, int csr, int rs1);
    return encode_i(csr, rs1, 1, rd, 7'b1110011);
  endfunction

  function automatic logic [31:0] rv_nop();
    return rv_addi(ZERO, ZERO, 0);
  endfunction

  // EVENT WORDS
  function automatic logic [63:0] event_word(int entry, int thread, int tile = 0, int count = 4);
    logic [63:0] word;
    word = '0;
    word[13:0] = entry[13:0];
    word[18:16] = count[2:0];
    word[31:24] = thread[7:0];
    word[40:32] = tile[8:0];
    return word;
  endfunction

  // PACKETS
  typedef struct {
    logic [127:0] head;
    logic [127:0] body;
    logic [127:0] head_care;
    logic [127:0] body_care;
    int           klass;                      // message class, -1 while SEND_LO is unknown
    int           tid;
    string        what;
  } expect_t;

  class activation;
    int          tid;
    int          seq;
    logic [13:0] entry;
    int          instructions;
    string       origin;
    expect_t     msgs[$];
    expect_t     mems[$];
  endclass

  typedef struct {
    logic [63:0] word;
    logic [31:0] operands[4];
  } pending_alloc_t;

  typedef enum int {THREAD_FREE, THREAD_LIVE, THREAD_DEAD} thread_state_e;

  // REFERENCE MODEL
  class evt_model;
    logic [31:0]    code[16384];
    logic [7:0]     spm[8192];
    bit             spm_known[8192];

    thread_state_e  state[128];
    int             reads_out[128];
    logic [31:0]    regs[128][16];

    pending_alloc_t unbound[$];
    bit             alloc_auto;
    int             tag_tid[int];

    logic [8:0]     tile_id;
    logic [ERR_W-1:0] err_flags;
    int unsigned    drop_count;
    int unsigned    stale_count;
    int unsigned    event_count;
    int unsigned    instr_count;
    int             epoch;

    activation      open[$];
    int             seq;
    int             step_limit;
    int unsigned    msgs_matched;

    function new();
      foreach (code[i]) code[i] = '0;
      foreach (spm[i]) begin
        spm[i] = '0;
        spm_known[i] = 1'b0;
      end
      step_limit = 4000;
      alloc_auto = 1'b1;
      epoch = 0;
      reset(1'b1);
    endfunction

    // The scratchpad survives rst_n. After traffic is cut by a reset, stores of lost activations
    // may or may not have landed, so the model forgets its contents.
    function void reset(bit quiescent);
      for (int t = 0; t < 128; t++) begin
        state[t] = THREAD_FREE;
        reads_out[t] = 0;
        for (int r = 0; r < 16; r++) regs[t][r] = '0;
      end
      unbound.delete();
      tag_tid.delete();
      open.delete();
      tile_id = '0;
      err_flags = '0;
      drop_count = 0;
      stale_count = 0;
      event_count = 0;
      instr_count = 0;
      epoch++;
      if (!quiescent) begin
        foreach (spm_known[i]) spm_known[i] = 1'b0;
      end
    endfunction

    function void bist_completed();
      foreach (spm[i]) begin
        spm[i] = '0;
        spm_known[i] = 1'b1;
      end
    endfunction

    function void forget_scratchpad();
      foreach (spm_known[i]) spm_known[i] = 1'b0;
    endfunction

    // THREAD TABLE
    function int lowest_free();
      for (int t = 0; t < 128; t++) begin
        if (state[t] == THREAD_FREE) return t;
      end
      return -1;
    endfunction

    function int threads_live();
      int count = 0;
      for (int t = 0; t < 128; t++) begin
        if (state[t] != THREAD_FREE) count++;
      end
      return count;
    endfunction

    function void drop(int flag);
      drop_count++;
      err_flags[flag] = 1'b1;
    endfunction

    function void allocate(int tid, pending_alloc_t alloc);
      state[tid] = THREAD_LIVE;
      reads_out[tid] = 0;
      for (int r = 0; r < 16; r++) regs[tid][r] = '0;
      tag_tid[int'(alloc.operands[0])] = tid;
      execute(tid, alloc.word[13:0], alloc.operands, "allocation");
    endfunction

    // INGRESS
    function void deliver_message(bit klass, logic [127:0] head, logic [127:0] body);
      pending_alloc_t alloc;
      int thread;
      thread = int'(head[31:24]);
      alloc.word = head[63:0];
      for (int k = 0; k < 4; k++) alloc.operands[k] = body[32*k +: 32];
      if (thread == 'hFF) begin
        if (klass == 1'b0) begin
          drop(ERR_BAD_CLASS);
        end
        else if (alloc_auto && unbound.size() == 0 && lowest_free() >= 0) begin
          allocate(lowest_free(), alloc);
        end
        else begin
          unbound.push_back(alloc);
        end
      end
      else if (thread >= 128) begin
        drop(ERR_BAD_THREAD);
      end
      else if (state[thread] != THREAD_LIVE) begin
        drop(ERR_DEAD_THREAD);
      end
      else begin
        execute(thread, head[13:0], alloc.operands, "message");
      end
    endfunction

    function void frame_error();
      err_flags[ERR_BAD_FRAME] = 1'b1;
    endfunction

    // A response of an older epoch was requested before the last reset.
    function void deliver_response(logic [127:0] head, logic [127:0] body, int request_epoch);
      logic [31:0] operands[4];
      int thread;
      if (request_epoch != epoch) begin
        stale_count++;
        err_flags[ERR_STALE_RSP] = 1'b1;
        return;
      end
      if (head[33:32] != KIND_READ) return;
      thread = int'(head[64+24 +: 8]);
      for (int k = 0; k < 4; k++) operands[k] = body[32*k +: 32];
      if (thread >= 128 || reads_out[thread] == 0) begin
        bench_fail($sformatf("model: response for thread %0d that has no read outstanding", thread));
        return;
      end
      reads_out[thread]--;
      if (state[thread] == THREAD_LIVE) begin
        execute(thread, head[64 +: 14], operands, "read response");
      end
      else begin
        drop(ERR_DEAD_THREAD);
        if (reads_out[thread] == 0) state[thread] = THREAD_FREE;
      end
    endfunction

    // ALLOCATION BINDING
    function bit bind_tag(int tag, int tid);
      pending_alloc_t alloc;
      int index = -1;
      foreach (unbound[i]) begin
        if (index < 0 && int'(unbound[i].operands[0]) == tag) index = i;
      end
      if (index < 0) return 1'b0;
      alloc = unbound[index];
      unbound.delete(index);
      if (tid < 0 || tid >= 128 || state[tid] != THREAD_FREE) begin
        bench_fail($sformatf("R4: allocation tagged %0d was given thread %0d, which is not free", tag, tid));
        return 1'b0;
      end
      allocate(tid, alloc);
      return 1'b1;
    endfunction

    function int tid_of_tag(int tag);
      if (tag_tid.exists(tag)) return tag_tid[tag];
      return -1;
    endfunction

    // EXPECTATION MATCHING
    function bit same(logic [127:0] value, logic [127:0] expected, logic [127:0] care);
      return ((value ^ expected) & care) == '0;
    endfunction

    // Messages of one class leave in SEND_HI order and may pass those of the other class, so within
    // an activation only the oldest message that can be of the received class is a candidate. A
    // message of unknown class that does not match is passed over, and is then held to the other
    // class once the received message matches a later one.
    function bit match_msg(logic [127:0] head, logic [127:0] body, output string who);
      int klass;
      int passed[$];
      klass = (head[31:24] == 8'hFF) ? 1 : 0;
      foreach (open[i]) begin
        passed.delete();
        foreach (open[i].msgs[k]) begin
          if (open[i].msgs[k].klass >= 0 && open[i].msgs[k].klass != klass) continue;
          if (same(head, open[i].msgs[k].head, open[i].msgs[k].head_care) &&
              same(body, open[i].msgs[k].body, open[i].msgs[k].body_care)) begin
            who = $sformatf("thread %0d activation %0d", open[i].tid, open[i].seq);
            foreach (passed[p]) open[i].msgs[passed[p]].klass = 1 - klass;
            open[i].msgs.delete(k);
            msgs_matched++;
            if (open[i].msgs.size() == 0 && open[i].mems.size() == 0) open.delete(i);
            return 1'b1;
          end
          if (open[i].msgs[k].klass >= 0) break;
          passed.push_back(k);
        end
      end
      return 1'b0;
    endfunction

    function bit match_mem(logic [127:0] head, logic [127:0] body, output string who);
      foreach (open[i]) begin
        if (open[i].mems.size() > 0) begin
          if (same(head, open[i].mems[0].head, open[i].mems[0].head_care) &&
              same(body, open[i].mems[0].body, open[i].mems[0].body_care)) begin
            who = $sformatf("thread %0d activation %0d", open[i].tid, open[i].seq);
            void'(open[i].mems.pop_front());
            if (open[i].msgs.size() == 0 && open[i].mems.size() == 0) open.delete(i);
            return 1'b1;
          end
        end
      end
      return 1'b0;
    endfunction

    function int outstanding();
      int count = 0;
      foreach (open[i]) count += open[i].msgs.size() + open[i].mems.size();
      return count;
    endfunction

    function void report_open(int limit = 8);
      int shown = 0;
      foreach (open[i]) begin
        if (shown < limit) begin
          $display("  open: thread %0d activation %0d (%s, entry 0x%0h): %0d messages, %0d memory requests missing",
                   open[i].tid, open[i].seq, open[i].origin, open[i].entry,
                   open[i].msgs.size(), open[i].mems.size());
          if (open[i].msgs.size() > 0)
            $display("    next message head %032h body %032h", open[i].msgs[0].head, open[i].msgs[0].body);
          if (open[i].mems.size() > 0)
            $display("    next request head %032h body %032h", open[i].mems[0].head, open[i].mems[0].body);
        end
        shown++;
      end
      foreach (unbound[i]) begin
        if (i < limit) $display("  unbound allocation: word %016h tag %0d", unbound[i].word, unbound[i].operands[0]);
      end
    endfunction

    // SCRATCHPAD
    function logic [31:0] spm_read(int address, int bytes, bit is_signed, int tid, output bit ok);
      logic [31:0] value;
      int base;
      ok = 1'b1;
      base = address & 'h1FFF & ~(bytes - 1);
      value = '0;
      for (int b = 0; b < bytes; b++) begin
        if (!spm_known[base + b]) ok = 1'b0;
        value[8*b +: 8] = spm[base + b];
      end
      if (!ok) bench_fail($sformatf("model: thread %0d loads scratchpad byte 0x%0h that no known store wrote", tid, base));
      if (is_signed && bytes == 1) value = {{24{value[7]}}, value[7:0]};
      if (is_signed && bytes == 2) value = {{16{value[15]}}, value[15:0]};
      return value;
    endfunction

    function void spm_write(int address, int bytes, logic [31:0] value);
      int base;
      base = address & 'h1FFF & ~(bytes - 1);
      for (int b = 0; b < bytes; b++) begin
        spm[base + b] = value[8*b +: 8];
        spm_known[base + b] = 1'b1;
      end
    endfunction

    // RV32E INTERPRETER
    // Staged send and memory values belong to the lane, which the model does not know, so they
    // start unknown in every activation and unknown fields are masked out of the comparison.
    function void execute(int tid, logic [13:0] entry, logic [31:0] operands[4], string origin);
      activation current;
      logic [31:0] x[16];
      logic [15:0] pc;
      logic [15:0] next;
      logic [31:0] instr;
      logic [6:0]  opcode;
      logic [2:0]  funct3;
      logic [6:0]  funct7;
      int          rd;
      int          rs1;
      int          rs2;
      logic [31:0] imm_i;
      logic [31:0] imm_s;
      logic [31:0] imm_b;
      logic [31:0] imm_u;
      logic [31:0] imm_j;
      logic [31:0] address;
      logic [31:0] result;
      logic [31:0] staged_operands[4];
      bit          operands_known[4];
      logic [31:0] staged_lo;
      bit          lo_known;
      logic [31:0] mem_addr;
      bit          address_known;
      bit          read_made;
      bit          write_rd;
      bit          finished;
      bit          terminate;
      bit          ok;
      int          count;
      int          offset;
      int          bytes;
      expect_t     item;

      current = new();
      current.tid = tid;
      current.seq = seq++;
      current.entry = entry;
      current.origin = origin;

      for (int r = 0; r < 16; r++) x[r] = regs[tid][r];
      for (int k = 0; k < 4; k++) begin
        x[A0 + k] = operands[k];
        staged_operands[k] = '0;
        operands_known[k] = 1'b0;
      end
      x[0] = '0;
      staged_lo = '0;
      lo_known = 1'b0;
      mem_addr = '0;
      address_known = 1'b0;
      read_made = 1'b0;
      finished = 1'b0;
      terminate = 1'b0;
      count = 0;
      pc = {entry, 2'b00};

      while (!finished) begin
        if (count >= step_limit) begin
          bench_fail($sformatf("model: thread %0d activation at entry 0x%0h runs past %0d instructions", tid, entry, step_limit));
          break;
        end
        instr = code[pc[15:2]];
        count++;
        opcode = instr[6:0];
        funct3 = instr[14:12];
        funct7 = instr[31:25];
        rd = int'(instr[10:7]);
        rs1 = int'(instr[18:15]);
        rs2 = int'(instr[23:20]);
        imm_i = {{20{instr[31]}}, instr[31:20]};
        imm_s = {{20{instr[31]}}, instr[31:25], instr[11:7]};
        imm_b = {{19{instr[31]}}, instr[31], instr[7], instr[30:25], instr[11:8], 1'b0};
        imm_u = {instr[31:12], 12'b0};
        imm_j = {{11{instr[31]}}, instr[31], instr[19:12], instr[20], instr[30:21], 1'b0};
        next = pc + 16'd4;
        write_rd = 1'b0;
        result = '0;

        case (opcode)
          7'b0110111: begin
            result = imm_u;
            write_rd = 1'b1;
          end
          7'b0010111: begin
            result = {16'b0, pc} + imm_u;
            write_rd = 1'b1;
          end
          7'b1101111: begin
            result = {16'b0, pc} + 32'd4;
            write_rd = 1'b1;
            next = pc + imm_j[15:0];
          end
          7'b1100111: begin
            if (funct3 == 3'd0) begin
              result = {16'b0, pc} + 32'd4;
              write_rd = 1'b1;
              next = 16'((x[rs1] + imm_i) & ~32'd1);
            end
          end
          7'b1100011: begin
            bit taken;
            taken = 1'b0;
            case (funct3)
              3'd0: taken = (x[rs1] == x[rs2]);
              3'd1: taken = (x[rs1] != x[rs2]);
              3'd4: taken = ($signed(x[rs1]) < $signed(x[rs2]));
              3'd5: taken = ($signed(x[rs1]) >= $signed(x[rs2]));
              3'd6: taken = (x[rs1] < x[rs2]);
              3'd7: taken = (x[rs1] >= x[rs2]);
              default: taken = 1'b0;
            endcase
            if (taken) next = pc + imm_b[15:0];
          end
          7'b0000011: begin
            address = x[rs1] + imm_i;
            bytes = (funct3[1:0] == 2'd0) ? 1 : (funct3[1:0] == 2'd1) ? 2 : 4;
            if (funct3 inside {3'd0, 3'd1, 3'd2, 3'd4, 3'd5}) begin
              write_rd = 1'b1;
              if (address[31:11] == '1) begin
                offset = int'(address[10:0]);
                if (offset >= 'h100 || (funct3 != 3'd2 && offset inside {OFF_THREAD_ID, OFF_TILE_ID})) begin
                  bench_fail($sformatf("model: thread %0d load from window address 0x%08h has no defined result", tid, address));
                end
                if (offset == OFF_THREAD_ID) result = tid;
                else if (offset == OFF_TILE_ID) result = {23'b0, tile_id};
                else result = '0;
              end
              else begin
                result = spm_read(int'(address[12:0]), bytes, !funct3[2], tid, ok);
              end
            end
          end
          7'b0100011: begin
            address = x[rs1] + imm_s;
            bytes = (funct3 == 3'd0) ? 1 : (funct3 == 3'd1) ? 2 : 4;
            if (funct3 <= 3'd2) begin
              if (address[31:11] == '1) begin
                offset = int'(address[10:0]);
                if (offset >= 'h100 || address[1:0] != 2'b00)
                  bench_fail($sformatf("model: thread %0d store to window address 0x%08h is not defined", tid, address));
                if (bytes != 4 && !(offset inside {OFF_YIELD, OFF_YIELD_TERM}))
                  bench_fail($sformatf("model: thread %0d narrow store carries data into window offset 0x%0h", tid, offset));
                case (offset)
                  'h000, 'h004, 'h008, 'h00C: begin
                    staged_operands[offset / 4] = x[rs2];
                    operands_known[offset / 4] = 1'b1;
                  end
                  OFF_SEND_LO: begin
                    staged_lo = x[rs2];
                    lo_known = 1'b1;
                  end
                  OFF_SEND_HI: begin
                    item.head = {64'b0, x[rs2], staged_lo};
                    item.head_care = {64'hFFFF_FFFF_FFFF_FFFF, 32'hFFFF_FFFF, lo_known ? 32'hFFFF_FFFF : 32'h0};
                    item.body = {staged_operands[3], staged_operands[2], staged_operands[1], staged_operands[0]};
                    item.body_care = '0;
                    for (int k = 0; k < 4; k++) item.body_care[32*k +: 32] = operands_known[k] ? '1 : '0;
                    item.klass = !lo_known ? -1 : (staged_lo[31:24] == 8'hFF) ? 1 : 0;
                    item.tid = tid;
                    item.what = "message";
                    current.msgs.push_back(item);
                  end
                  OFF_MEM_ADDR: begin
                    mem_addr = x[rs2];
                    address_known = 1'b1;
                  end
                  OFF_MEM_READ: begin
                    if (read_made) begin
                      err_flags[ERR_SECOND_READ] = 1'b1;
                    end
                    else begin
                      read_made = 1'b1;
                      if (!address_known) bench_fail($sformatf("model: thread %0d reads with MEM_ADDR staged by another activation", tid));
                      reads_out[tid]++;
                      item.head = '0;
                      item.head[31:0] = {mem_addr[31:4], 4'b0};
                      item.head[33:32] = KIND_READ;
                      item.head[127:64] = event_word(int'(x[rs2][13:0]), tid, int'(tile_id));
                      item.head_care = '1;
                      item.head_care[63:34] = '0;
                      item.body = '0;
                      item.body_care = '1;
                      item.tid = tid;
                      item.what = "read";
                      current.mems.push_back(item);
                    end
                  end
                  OFF_MEM_WRITE: begin
                    if (!address_known) bench_fail($sformatf("model: thread %0d writes with MEM_ADDR staged by another activation", tid));
                    item.head = '0;
                    item.head[31:0] = {mem_addr[31:2], 2'b0};
                    item.head[33:32] = KIND_WRITE;
                    item.head_care = '1;
                    item.head_care[63:34] = '0;
                    item.body = {96'b0, x[rs2]};
                    item.body_care = '1;
                    item.tid = tid;
                    item.what = "write";
                    current.mems.push_back(item);
                  end
                  OFF_YIELD: begin
                    finished = 1'b1;
                  end
                  OFF_YIELD_TERM: begin
                    finished = 1'b1;
                    terminate = 1'b1;
                  end
                  default: ;
                endcase
              end
              else begin
                spm_write(int'(address[12:0]), bytes, x[rs2]);
              end
            end
          end
          7'b0010011: begin
            write_rd = 1'b1;
            case (funct3)
              3'd0: result = x[rs1] + imm_i;
              3'd2: result = ($signed(x[rs1]) < $signed(imm_i)) ? 32'd1 : 32'd0;
              3'd3: result = (x[rs1] < imm_i) ? 32'd1 : 32'd0;
              3'd4: result = x[rs1] ^ imm_i;
              3'd6: result = x[rs1] | imm_i;
              3'd7: result = x[rs1] & imm_i;
              3'd1: begin
                if (funct7 == 7'h00) result = x[rs1] << instr[24:20];
                else write_rd = 1'b0;
              end
              3'd5: begin
                if (funct7 == 7'h00) result = x[rs1] >> instr[24:20];
                else if (funct7 == 7'h20) result = 32'($signed(x[rs1]) >>> instr[24:20]);
                else write_rd = 1'b0;
              end
              default: write_rd = 1'b0;
            endcase
          end
          7'b0110011: begin
            write_rd = 1'b1;
            if (funct7 == 7'h00) begin
              case (funct3)
                3'd0: result = x[rs1] + x[rs2];
                3'd1: result = x[rs1] << x[rs2][4:0];
                3'd2: result = ($signed(x[rs1]) < $signed(x[rs2])) ? 32'd1 : 32'd0;
                3'd3: result = (x[rs1] < x[rs2]) ? 32'd1 : 32'd0;
                3'd4: result = x[rs1] ^ x[rs2];
                3'd5: result = x[rs1] >> x[rs2][4:0];
                3'd6: result = x[rs1] | x[rs2];
                default: result = x[rs1] & x[rs2];
              endcase
            end
            else if (funct7 == 7'h20 && funct3 == 3'd0) result = x[rs1] - x[rs2];
            else if (funct7 == 7'h20 && funct3 == 3'd5) result = 32'($signed(x[rs1]) >>> x[rs2][4:0]);
            else write_rd = 1'b0;
          end
          default: ;
        endcase

        if (write_rd && rd != 0) x[rd] = result;
        pc = next;
      end

      for (int r = 0; r < 16; r++) regs[tid][r] = x[r];
      regs[tid][0] = '0;
      current.instructions = count;
      event_count++;
      instr_count += count;

      if (terminate) begin
        state[tid] = (reads_out[tid] == 0) ? THREAD_FREE : THREAD_DEAD;
      end
      if (current.msgs.size() > 0 || current.mems.size() > 0) open.push_back(current);
    endfunction

  endclass

endpackage
