  // THREAD TABLE
  logic [THREADS-1:0][1:0] thread_state;
  logic [THREADS-1:0]      thread_fresh;

  assign thread_state = u_core.u_thread_mgr.state;
  assign thread_fresh = u_core.u_thread_mgr.fresh;

  always_comb begin
    if (rst_n) begin
      if (u_core.u_thread_mgr.free_any) begin
        assert (thread_state[u_core.u_thread_mgr.free_id] == 2'd0);
      end
      if (u_core.u_event_queue.head_valid && u_core.u_event_queue.head_live) begin
        assert (thread_state[head_thread] == 2'd1);
      end
    end
  end

  // DISPATCH BANKS
  always_comb begin
    if (rst_n) begin
      for (int l = 0; l < LANES; l++) begin
        for (int b = 0; b < 2; b++) begin
          if (u_core.u_dispatch.bank_busy[l][b] && !u_core.u_dispatch.bank_term[l][b]) begin
            assert (!thread_fresh[u_core.u_dispatch.bank_thread[l][b]]);
            assert (thread_state[u_core.u_dispatch.bank_thread[l][b]] == 2'd1);
            for (int other = l * 2 + b + 1; other < LANES * 2; other++) begin
              if (u_core.u_dispatch.bank_busy[other / 2][other % 2] && !u_core.u_dispatch.bank_term[other / 2][other % 2]) begin
                assert (u_core.u_dispatch.bank_thread[other / 2][other % 2] != u_core.u_dispatch.bank_thread[l][b]);
              end
            end
          end
        end
      end
      if (u_core.u_event_queue.head_valid && u_core.u_dispatch.head_owned) begin
        assert (u_core.u_dispatch.head_lane < 2'(LANES));
        assert (u_core.u_dispatch.bank_busy[u_core.u_dispatch.head_lane[0]][u_core.u_dispatch.head_bank]);
        assert (!u_core.u_dispatch.bank_term[u_core.u_dispatch.head_lane[0]][u_core.u_dispatch.head_bank]);
        assert (u_core.u_dispatch.bank_thread[u_core.u_dispatch.head_lane[0]][u_core.u_dispatch.head_bank]
                == head_thread);
      end
    end
  end

  // LANES AGAINST DISPATCH
  for (genvar l = 0; l < LANES; l++) begin : g_lane_check
    logic [2:0] leave;
    logic [2:0] leave_bank;
    logic [1:0] wb_due;

    assign leave[0] = u_core.g_lane[l].u_lane.execute_valid & u_core.g_lane[l].u_lane.execute_leave;
    assign leave[1] = u_core.g_lane[l].u_lane.memory_valid & u_core.g_lane[l].u_lane.memory_leave;
    assign leave[2] = u_core.g_lane[l].u_lane.writeback_valid & u_core.g_lane[l].u_lane.writeback_leave;
    assign leave_bank[0] = u_core.g_lane[l].u_lane.execute_bank;
    assign leave_bank[1] = u_core.g_lane[l].u_lane.memory_bank;
    assign leave_bank[2] = u_core.g_lane[l].u_lane.writeback_bank;

    for (genvar b = 0; b < 2; b++) begin : g_bank
      assign wb_due[b] = u_core.u_dispatch.wb_pend[l][b]
                       | (u_core.u_dispatch.wb_valid & (u_core.u_dispatch.wb_lane == 2'(l))
                          & (u_core.u_dispatch.wb_sel_bank == 1'(b)));
    end

    // A yield leaves its bank once, and the bank stays busy with no write-back due until it drains.
    always_comb begin
      if (rst_n) begin
        if (u_core.g_lane[l].u_lane.decode_valid) begin
          assert (u_core.g_lane[l].u_lane.running);
        end
        if (u_core.g_lane[l].u_lane.execute_valid && !u_core.g_lane[l].u_lane.execute_leave) begin
          assert (u_core.g_lane[l].u_lane.running);
          assert (u_core.g_lane[l].u_lane.execute_bank == u_core.g_lane[l].u_lane.current_bank);
        end
        if (u_core.g_lane[l].u_lane.execute_valid && u_core.g_lane[l].u_lane.execute_leave) begin
          assert (u_core.g_lane[l].u_lane.execute_store && u_core.g_lane[l].u_lane.execute_base_x0);
          assert (u_core.g_lane[l].u_lane.execute_a == 32'd0);
          assert (u_core.g_lane[l].u_lane.window_store && u_core.g_lane[l].u_lane.yield_index);
        end
        if (u_core.g_lane[l].u_lane.memory_valid && u_core.g_lane[l].u_lane.memory_leave) begin
          assert (!u_core.g_lane[l].u_lane.memory_scratchpad && !u_core.g_lane[l].u_lane.memory_send);
        end
        if (u_core.g_lane[l].u_lane.memory_valid && u_core.g_lane[l].u_lane.memory_yield) begin
          assert (u_core.g_lane[l].u_lane.memory_leave);
        end
        if (u_core.g_lane[l].u_lane.execute_valid && u_core.g_lane[l].u_lane.execute_rd_enable) begin
          assert (u_core.g_lane[l].u_lane.execute_rd != 4'd0);
        end
        if (u_core.g_lane[l].u_lane.memory_valid && u_core.g_lane[l].u_lane.memory_rd_enable) begin
          assert (u_core.g_lane[l].u_lane.memory_rd != 4'd0);
        end
        if (u_core.g_lane[l].u_lane.writeback_valid && u_core.g_lane[l].u_lane.writeback_rd_enable) begin
          assert (u_core.g_lane[l].u_lane.writeback_rd != 4'd0);
        end
        assert (u_core.g_lane[l].u_lane.decode_yield_held
                == (((u_core.g_lane[l].u_lane.decode_instr & 32'hFE07_CC7F) == 32'h8200_0823)
                    && (u_core.g_lane[l].u_lane.decode_instr[13:12] != 2'b11)));
        if (u_core.u_dispatch.slot_full[l] && !u_core.u_dispatch.slot_same[l]) begin
          assert (!wb_due[u_core.u_dispatch.slot_bank[l]]);
          assert (!(u_core.g_lane[l].u_lane.running
                    && u_core.g_lane[l].u_lane.current_bank == u_core.u_dispatch.slot_bank[l]));
          for (int i = 0; i < 3; i++) begin
            if (leave[i]) begin
              assert (leave_bank[i] != u_core.u_dispatch.slot_bank[l]);
            end
          end
        end
        for (int i = 0; i < 3; i++) begin
          if (leave[i] && u_core.g_lane[l].u_lane.running && !(i == 1 && u_core.g_lane[l].u_lane.memory_yield)) begin
            assert (leave_bank[i] != u_core.g_lane[l].u_lane.current_bank);
          end
          if (leave[i] && !(i == 1 && u_core.g_lane[l].u_lane.memory_yield)) begin
            assert (u_core.u_dispatch.draining[l][leave_bank[i]]);
          end
          if (leave[i]) begin
            assert (u_core.u_dispatch.bank_busy[l][leave_bank[i]]);
            assert (!wb_due[leave_bank[i]]);
            for (int j = i + 1; j < 3; j++) begin
              if (leave[j]) begin
                assert (leave_bank[j] != leave_bank[i]);
              end
            end
          end
        end
      end
    end

    always_comb begin
      if (rst_n) begin
        assert (u_core.g_lane[l].u_lane.running == u_core.u_dispatch.running[l]);
        if (u_core.u_dispatch.slot_valid[l]) begin
          assert (u_core.u_dispatch.slot_full[l]);
        end
        if (u_core.u_dispatch.slot_full[l]) begin
          assert (u_core.u_dispatch.bank_busy[l][u_core.u_dispatch.slot_bank[l]]);
          assert (!u_core.u_dispatch.bank_term[l][u_core.u_dispatch.slot_bank[l]]);
          assert (u_core.u_dispatch.bank_thread[l][u_core.u_dispatch.slot_bank[l]]
                  == u_core.u_dispatch.slot_thread[l]);
        end
        if (u_core.g_lane[l].u_lane.memory_valid && u_core.g_lane[l].u_lane.memory_yield) begin
          assert (u_core.g_lane[l].u_lane.redirect);
          assert (u_core.g_lane[l].u_lane.running);
        end
        if (u_core.g_lane[l].u_lane.running) begin
          assert (u_core.g_lane[l].u_lane.current_bank == u_core.u_dispatch.cur_bank[l]);
          assert (u_core.u_dispatch.bank_busy[l][u_core.u_dispatch.cur_bank[l]]);
          assert (!u_core.u_dispatch.bank_term[l][u_core.u_dispatch.cur_bank[l]]);
          assert (u_core.g_lane[l].u_lane.bank_thread[u_core.g_lane[l].u_lane.current_bank]
                  == u_core.u_dispatch.bank_thread[l][u_core.u_dispatch.cur_bank[l]]);
        end
      end
    end
  end

  // INGRESS
  for (genvar s = 0; s < 3; s++) begin : g_source_check
    localparam int THREAD_LSB = (s == 2) ? MH_EVENT_LSB + EV_THREAD_LSB : EV_THREAD_LSB;

    logic       in_flight;
    logic [2:0] sender_credits;

    if (s == 2) begin : g_response
      assign in_flight = u_core.u_ingress.rsp_valid_q;
      assign sender_credits = u_env.rsp_credits;
    end
    else begin : g_message
      assign in_flight = u_core.u_ingress.msg_valid_q & (u_core.u_ingress.msg_class_q == 1'(s));
      assign sender_credits = u_env.msg_credits[s];
    end

    always_comb begin
      if (rst_n) begin
        assert (u_core.u_ingress.buf_wr[s] == u_core.u_ingress.buf_rd[s] + u_core.u_ingress.buf_level[s][1:0]);
        assert (4'(sender_credits) + 4'(in_flight) + 4'(u_core.u_ingress.buf_level[s])
                + 4'(u_core.u_ingress.credit_q[s]) == 4'd4);
        if (u_core.u_ingress.front_valid[s]) begin
          assert (u_core.u_ingress.front_thread[s]
                  == u_core.u_ingress.buf_data[s][u_core.u_ingress.buf_rd[s]][THREAD_LSB +: TID_W]);
          assert (u_core.u_ingress.front_head[s] == u_core.u_ingress.buf_head[s][u_core.u_ingress.buf_rd[s]]);
        end
        if (u_core.u_ingress.asm_valid[s]) begin
          assert (u_core.u_ingress.thread_fresh[s]
                  == thread_fresh[u_core.u_ingress.asm_word[s][EV_THREAD_LSB +: TID_W]]);
        end
      end
    end
  end
