// Grants head events to lanes, fills the next-event slots and moves contexts in and out of the banks.
module evt_dispatch
  import evt_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // QUEUE HEAD
  input  logic                          head_valid,
  input  logic [TID_W-1:0]              head_thread,
  input  logic [13:0]                   head_entry,
  input  logic [127:0]                  head_operands,
  input  logic                          head_live,         // state of the head's thread, from flops
  input  logic                          head_fresh,
  input  logic [1:0][TID_W-1:0]         next_head_thread,  // next head, without and with a pop
  output logic                          pop,
  output logic                          pop_reserve,       // the popped slot stays reserved
  output logic [2:0]                    reserve_release,

  // THREAD MANAGER
  output logic                          own_valid,
  output logic [TID_W-1:0]              own_thread,
  output logic                          leave_valid,
  output logic [TID_W-1:0]              leave_thread,

  // LANES
  output logic [LANES-1:0]              slot_valid,
  output logic [LANES-1:0][TID_W-1:0]   slot_thread,
  output logic [LANES-1:0][13:0]        slot_entry,
  output logic [LANES-1:0]              slot_bank,
  output logic [LANES-1:0]              slot_same,
  output logic [LANES-1:0][127:0]       slot_operands,
  output logic [LANES-1:0]              load_valid,
  output logic [LANES-1:0]              load_bank,
  output logic [LANES-1:0][CTX_W-1:0]   load_regs,
  output logic [LANES-1:0]              wb_bank,
  input  logic [LANES-1:0][CTX_W-1:0]   wb_regs,
  input  logic [LANES-1:0]              start,
  input  logic [LANES-1:0]              yield,
  input  logic [LANES-1:0]              yield_term,
  input  logic [LANES-1:0]              yield_read,
  input  logic [LANES-1:0][TID_W-1:0]   yield_thread,
  input  logic [LANES-1:0]              yield_bank,
  input  logic [LANES-1:0]              drained,
  input  logic [LANES-1:0]              drained_bank,
  input  logic [LANES-1:0]              held,             // the lane's activation waits for a window store

  // CONTEXT STORE
  output logic                          ctx_ren,
  output logic [TID_W-1:0]              ctx_raddr,
  input  logic [CTX_W-1:0]              ctx_rdata,
  output logic                          ctx_wen,
  output logic [TID_W-1:0]              ctx_waddr,
  output logic [CTX_W-1:0]              ctx_wdata,

  // DROPS
  input  logic                          ingress_drop,
  output logic                          cnt_drop,
  output logic                          err_dead
);

  localparam int A0_LSB = 32 * (10 - 1);     // a0 is x10, x1 is at bit 0

  // LANE STATE
  logic [LANES-1:0]             slot_full;
  logic [LANES-1:0]             running;
  logic [LANES-1:0]             cur_bank;
  logic [LANES-1:0][1:0]        bank_busy;
  logic [LANES-1:0][1:0]        bank_term;    // thread of the bank terminated, no write-back
  logic [LANES-1:0][1:0]        wb_pend;
  logic [LANES-1:0][1:0][TID_W-1:0] bank_thread;

  // Eligibility of each lane for an idle thread, kept in flops for the grant.
  logic [LANES-1:0]             idle_ok;
  logic [LANES-1:0]             idle_bank;
  logic [LANES-1:0]             lane_empty;

  // SLOT MOVES
  // An event of another thread in the slot of a lane whose activation waits for a window store is
  // copied from its bank into a free lane, so that it never waits for that store's credit.
  logic [LANES-1:0]       held_q;
  logic [LANES-1:0][1:0]  draining;        // the bank's last activation has yielded and still writes
  logic [LANES-1:0]       movable;
  logic                   move;
  logic [1:0]             move_from;
  logic [1:0]             move_to;
  logic                   move_valid;      // the copy, one cycle after the move
  logic [1:0]             move_lane;
  logic                   move_bank;

  // LOAD PIPELINE
  logic              load_stage1_valid;
  logic [1:0]        load_stage1_lane;
  logic              load_stage1_bank;
  logic              load_stage1_fresh;
  logic [TID_W-1:0]  load_stage1_thread;
  logic              load_stage2_valid;
  logic [1:0]        load_stage2_lane;
  logic              load_stage2_bank;
  logic              load_stage2_fresh;

  // OWNER OF THE HEAD
  // A live thread is owned exactly while one bank holds it, from its grant to its write-back, so
  // the bank registers tell the owner. The owner of the next head is found from the banks as they
  // will be after this cycle and kept in flops, so the grant itself only reads flops. A terminated
  // bank still draining is left out, because its ID may already belong to a new thread.
  logic              head_owned;
  logic [1:0]        head_lane;
  logic              head_bank;

  // GRANT
  logic              drop_head;
  logic              same_go;
  logic              idle_go;
  logic              grant;
  logic [1:0]        grant_lane;
  logic              grant_bank;
  logic              grant_kill;
  logic [LANES-1:0]  prefer;
  logic [LANES-1:0]  candidates;
  logic [1:0]        pick;
  logic              owner_slot_free;

  always_comb begin
    owner_slot_free = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      if (head_lane == 2'(l)) begin
        owner_slot_free = ~slot_full[l];
      end
    end
  end

  always_comb begin
    prefer = idle_ok & lane_empty;
    candidates = (|prefer) ? prefer : idle_ok;
    pick = '0;
    for (int l = LANES - 1; l >= 0; l--) begin
      if (candidates[l]) begin
        pick = 2'(l);
      end
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      movable[l] = held_q[l] & running[l] & slot_full[l] & slot_valid[l]
                 & ~(slot_same[l] & (slot_bank[l] == cur_bank[l])) & ~draining[l][slot_bank[l]];
    end
    move = 1'b0;
    move_from = '0;
    move_to = '0;
    for (int l = LANES - 1; l >= 0; l--) begin
      for (int d = LANES - 1; d >= 0; d--) begin
        if (movable[l] && idle_ok[d] && d != l && !load_stage1_valid) begin
          move = 1'b1;
          move_from = 2'(l);
          move_to = 2'(d);
        end
      end
    end
  end

  assign drop_head = head_valid & ~head_live;
  assign same_go = head_valid & head_live & head_owned & owner_slot_free & ~move;
  assign idle_go = head_valid & head_live & ~head_owned & (|idle_ok) & ~move;
  assign grant = same_go | idle_go;
  assign grant_lane = same_go ? head_lane : pick;
  assign grant_bank = same_go ? head_bank : idle_bank[pick];

  // A yield that terminates the head's thread in the grant cycle drops the event on its way into
  // the slot.
  always_comb begin
    grant_kill = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      if (grant_lane == 2'(l)) begin
        grant_kill = grant & yield[l] & yield_term[l] & (yield_thread[l] == head_thread);
      end
    end
  end

  assign pop = drop_head | grant;
  assign pop_reserve = grant;
  assign leave_valid = pop;
  assign leave_thread = head_thread;
  assign own_valid = idle_go;
  assign own_thread = head_thread;

  // WRITE-BACK IN PROGRESS
  logic              wb_valid;
  logic [1:0]        wb_lane;
  logic              wb_sel_bank;
  logic [TID_W-1:0]  wb_thread;
  logic              wb_cancel;
  logic              wb_done;

  // A same-thread grant into the bank being written keeps the thread owned. The write still
  // happens and is harmless, because the row is rewritten before the thread next goes idle.
  assign wb_cancel = wb_valid & same_go & (grant_lane == wb_lane) & (grant_bank == wb_sel_bank);
  assign wb_done = wb_valid & ~wb_cancel;

  // SLOTS AND BANKS
  logic [LANES-1:0]       grant_here;
  logic [LANES-1:0]       kill;
  logic [LANES-1:0]       slot_full_next;
  logic [LANES-1:0]       running_next;
  logic [LANES-1:0]       cur_bank_next;
  logic [LANES-1:0][1:0]  load_here;
  logic [LANES-1:0][1:0]  drain_here;
  logic [LANES-1:0][1:0]  term_here;
  logic [LANES-1:0][1:0]  in_use;
  logic [LANES-1:0][1:0]  free_here;
  logic [LANES-1:0][1:0]  cancel_here;
  logic [LANES-1:0][1:0]  busy_next;
  logic [LANES-1:0][1:0]  term_next;
  logic [LANES-1:0][1:0]  pend_next;
  logic [LANES-1:0]       target_bank;
  logic [LANES-1:0]       idle_ok_next;
  logic [LANES-1:0]       move_out;
  logic [LANES-1:0]       move_in;
  logic [LANES-1:0][1:0]  move_free;
  logic [LANES-1:0][1:0]  move_load;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      grant_here[l] = grant & ~grant_kill & (grant_lane == 2'(l));
      move_out[l] = move & (move_from == 2'(l));
      move_in[l] = move & (move_to == 2'(l));
      kill[l] = yield[l] & yield_term[l] & slot_full[l] & (slot_thread[l] == yield_thread[l]);
      slot_full_next[l] = (slot_full[l] & ~start[l] & ~kill[l] & ~move_out[l]) | grant_here[l] | move_in[l];
      running_next[l] = start[l] | (running[l] & ~yield[l]);
      cur_bank_next[l] = start[l] ? slot_bank[l] : cur_bank[l];

      for (int b = 0; b < 2; b++) begin
        load_here[l][b] = grant_here[l] & idle_go & (grant_bank == 1'(b));
        move_free[l][b] = move_out[l] & (slot_bank[l] == 1'(b));
        move_load[l][b] = move_in[l] & (idle_bank[l] == 1'(b));
        drain_here[l][b] = drained[l] & (drained_bank[l] == 1'(b));
        term_here[l][b] = bank_term[l][b] | (yield[l] & yield_term[l] & (yield_bank[l] == 1'(b)));
        in_use[l][b] = (running[l] & (cur_bank[l] == 1'(b)))
                     | (slot_full[l] & slot_same[l] & (slot_bank[l] == 1'(b)));
        cancel_here[l][b] = same_go & (grant_lane == 2'(l)) & (grant_bank == 1'(b));
        free_here[l][b] = (drain_here[l][b] & ~in_use[l][b] & term_here[l][b])
                        | (wb_done & (wb_lane == 2'(l)) & (wb_sel_bank == 1'(b)));
        busy_next[l][b] = (bank_busy[l][b] & ~free_here[l][b] & ~move_free[l][b]) | load_here[l][b] | move_load[l][b];
        term_next[l][b] = term_here[l][b] & ~load_here[l][b] & ~move_load[l][b] & ~move_free[l][b];
        pend_next[l][b] = (wb_pend[l][b] | (drain_here[l][b] & ~in_use[l][b] & ~term_here[l][b]))
                        & ~cancel_here[l][b] & ~move_free[l][b];
      end

      // A running lane loads its other bank. A lane that runs nothing takes the bank it did not
      // use last, or the last one when that is the only free bank.
      if (running_next[l] || !busy_next[l][~cur_bank_next[l]]) begin
        target_bank[l] = ~cur_bank_next[l];
      end
      else begin
        target_bank[l] = cur_bank_next[l];
      end
      // A lane whose activation waits for a window store takes no idle thread, which would wait
      // behind that store.
      idle_ok_next[l] = ~slot_full_next[l] & ~busy_next[l][target_bank[l]] & ~held[l];
    end
  end

  // NEXT OWNER
  // The owner is found for both threads that may be at the head next, and the pop picks one.
  logic [1:0]        owned_next;
  logic [1:0][1:0]   owner_lane_next;
  logic [1:0]        owner_bank_next;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      owned_next[p] = 1'b0;
      owner_lane_next[p] = '0;
      owner_bank_next[p] = 1'b0;
      for (int l = 0; l < LANES; l++) begin
        for (int b = 0; b < 2; b++) begin
          logic [TID_W-1:0] holder;
          if (move_load[l][b]) begin
            holder = slot_thread[move_from];
          end
          else begin
            holder = load_here[l][b] ? head_thread : bank_thread[l][b];
          end
          if (busy_next[l][b] && !term_next[l][b] && holder == next_head_thread[p]) begin
            owned_next[p] = 1'b1;
            owner_lane_next[p] = 2'(l);
            owner_bank_next[p] = 1'(b);
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_owned <= 1'b0;
    end
    else begin
      head_owned <= owned_next[pop];
    end
  end

  always_ff @(posedge clk) begin
    head_lane <= owner_lane_next[pop];
    head_bank <= owner_bank_next[pop];
  end

  // WRITE-BACK SELECTION
  // Lowest lane first, then bank 0.
  logic                  wb_found;
  logic [1:0]            wb_pick_lane;
  logic                  wb_pick_bank;
  logic [LANES-1:0][1:0] wb_ready;
  logic [LANES-1:0][1:0] wb_taken;

  assign wb_ready = wb_pend & ~cancel_here;

  always_comb begin
    wb_found = 1'b0;
    wb_pick_lane = '0;
    wb_pick_bank = 1'b0;
    for (int l = LANES - 1; l >= 0; l--) begin
      for (int b = 1; b >= 0; b--) begin
        if (wb_ready[l][b]) begin
          wb_found = 1'b1;
          wb_pick_lane = 2'(l);
          wb_pick_bank = 1'(b);
        end
      end
    end
    for (int l = 0; l < LANES; l++) begin
      for (int b = 0; b < 2; b++) begin
        wb_taken[l][b] = wb_found & ~move & (wb_pick_lane == 2'(l)) & (wb_pick_bank == 1'(b));
      end
    end
  end

  // LANE REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_full <= '0;
      slot_valid <= '0;
      running <= '0;
      cur_bank <= '0;
      bank_busy <= '0;
      bank_term <= '0;
      wb_pend <= '0;
      idle_ok <= {LANES{1'b1}};
      idle_bank <= {LANES{1'b1}};
      lane_empty <= {LANES{1'b1}};
      held_q <= '0;
      draining <= '0;
      move_valid <= 1'b0;
    end
    else begin
      held_q <= held;
      move_valid <= move;
      for (int l = 0; l < LANES; l++) begin
        for (int b = 0; b < 2; b++) begin
          if (yield[l] && yield_bank[l] == 1'(b)) begin
            draining[l][b] <= 1'b1;
          end
          else if (drain_here[l][b]) begin
            draining[l][b] <= 1'b0;
          end
        end
      end
      slot_full <= slot_full_next;
      running <= running_next;
      cur_bank <= cur_bank_next;
      bank_busy <= busy_next;
      bank_term <= term_next;
      wb_pend <= pend_next & ~wb_taken;
      idle_ok <= idle_ok_next;
      idle_bank <= target_bank;
      lane_empty <= ~running_next;
      for (int l = 0; l < LANES; l++) begin
        if (start[l] || kill[l] || move_out[l]) begin
          slot_valid[l] <= 1'b0;
        end
        else if (grant_here[l]) begin
          slot_valid[l] <= same_go;
        end
        else if (load_stage1_valid && load_stage1_lane == 2'(l)) begin
          slot_valid[l] <= 1'b1;
        end
        else if (move_valid && move_lane == 2'(l)) begin
          slot_valid[l] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (grant_here[l]) begin
        slot_thread[l] <= head_thread;
        slot_entry[l] <= head_entry;
        slot_bank[l] <= grant_bank;
        slot_same[l] <= same_go;
        slot_operands[l] <= head_operands;
      end
      else if (move_in[l]) begin
        slot_thread[l] <= slot_thread[move_from];
        slot_entry[l] <= slot_entry[move_from];
        slot_bank[l] <= idle_bank[l];
        slot_same[l] <= 1'b0;
        slot_operands[l] <= slot_operands[move_from];
      end
      for (int b = 0; b < 2; b++) begin
        if (load_here[l][b]) begin
          bank_thread[l][b] <= head_thread;
        end
        else if (move_load[l][b]) begin
          bank_thread[l][b] <= slot_thread[move_from];
        end
      end
    end
  end

  // CONTEXT LOAD
  // Grant in cycle 1, row read at the end of cycle 2, bank written at the end of cycle 3.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_stage1_valid <= 1'b0;
      load_stage2_valid <= 1'b0;
    end
    else begin
      load_stage1_valid <= idle_go;
      load_stage2_valid <= load_stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    load_stage1_lane <= pick;
    load_stage1_bank <= idle_bank[pick];
    load_stage1_fresh <= head_fresh;
    load_stage1_thread <= head_thread;
    load_stage2_lane <= load_stage1_lane;
    load_stage2_bank <= load_stage1_bank;
    load_stage2_fresh <= load_stage1_fresh;
  end

  assign ctx_ren = load_stage1_valid & ~load_stage1_fresh;
  assign ctx_raddr = load_stage1_thread;

  // WRITE-BACK
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_valid <= 1'b0;
    end
    else begin
      wb_valid <= wb_found & ~move;
    end
  end

  // A move reads the slot's bank through the write-back port in the cycle after it, so it takes
  // that cycle from the write-back.
  always_ff @(posedge clk) begin
    if (move) begin
      wb_lane <= move_from;
      wb_sel_bank <= slot_bank[move_from];
      move_lane <= move_to;
      move_bank <= idle_bank[move_to];
    end
    else if (wb_found) begin
      wb_lane <= wb_pick_lane;
      wb_sel_bank <= wb_pick_bank;
      wb_thread <= bank_thread[wb_pick_lane][wb_pick_bank];
    end
  end

  logic [CTX_W-1:0] wb_data;

  always_comb begin
    wb_data = wb_regs[0];
    for (int l = 1; l < LANES; l++) begin
      if (wb_lane == 2'(l)) begin
        wb_data = wb_regs[l];
      end
    end
    for (int l = 0; l < LANES; l++) begin
      wb_bank[l] = wb_sel_bank;
    end
  end

  // A move copies the bank read through the write-back port, and the operands are merged again,
  // because a same-thread event keeps them out of its bank until it starts.
  logic [1:0]       load_lane;
  logic [127:0]     load_operands;
  logic [CTX_W-1:0] load_context;

  assign load_lane = move_valid ? move_lane : load_stage2_lane;

  always_comb begin
    load_operands = slot_operands[0];
    for (int l = 1; l < LANES; l++) begin
      if (load_lane == 2'(l)) begin
        load_operands = slot_operands[l];
      end
    end
    if (move_valid) begin
      load_context = wb_data;
    end
    else begin
      load_context = load_stage2_fresh ? '0 : ctx_rdata;
    end
    load_context[A0_LSB +: 128] = load_operands;
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      load_valid[l] = (load_stage2_valid | move_valid) & (load_lane == 2'(l));
      load_bank[l] = move_valid ? move_bank : load_stage2_bank;
      load_regs[l] = load_context;
    end
  end

  assign ctx_wen = wb_valid;
  assign ctx_waddr = wb_thread;
  assign ctx_wdata = wb_data;

  // RESERVATIONS
  // Every dispatched event holds one reservation. A yield without a read and a killed slot event
  // give theirs back here, and a read gives its own back when the response is queued. The count
  // leaves from a flop to keep the yields out of the queue's counters, so a slot is held back one
  // cycle longer.
  logic [LANES-1:0] yield_no_read;
  logic [2:0]       release_count;

  assign yield_no_read = yield & ~yield_read;

  always_comb begin
    release_count = 3'(grant_kill);
    for (int l = 0; l < LANES; l++) begin
      release_count = release_count + 3'(yield_no_read[l]) + 3'(kill[l]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserve_release <= '0;
    end
    else begin
      reserve_release <= release_count;
    end
  end

  // DROP COUNT
  // Drops can come from ingress, the head and every slot in one cycle, and the counter takes one
  // pulse a cycle, so the surplus waits here. New drops are added one cycle late to keep the
  // yields and the grant out of the backlog adder.
  logic [7:0] drop_backlog;
  logic [7:0] drop_total;
  logic [3:0] drop_new;
  logic [3:0] drop_new_q;

  always_comb begin
    drop_new = 4'(ingress_drop) + 4'(drop_head) + 4'(grant_kill);
    for (int l = 0; l < LANES; l++) begin
      drop_new = drop_new + 4'(kill[l]);
    end
  end

  assign drop_total = drop_backlog + 8'(drop_new_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_new_q <= '0;
      drop_backlog <= '0;
      cnt_drop <= 1'b0;
      err_dead <= 1'b0;
    end
    else begin
      drop_new_q <= drop_new;
      drop_backlog <= drop_total - 8'(drop_total != 8'd0);
      cnt_drop <= drop_total != 8'd0;
      err_dead <= drop_head | grant_kill | (|kill);
    end
  end

endmodule
