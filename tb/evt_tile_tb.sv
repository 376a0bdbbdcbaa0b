`timescale 1ns/1ps
import evt_pkg::*;
import evt_model_pkg::*;

class axi_op;
  logic [11:0] addr;
  logic [31:0] data;
  int          aw_delay;
  int          w_delay;
  int          resp_delay;
  logic [31:0] rdata;
  bit          done;
  bit          aw_done;
  bit          w_done;
  longint      addr_edge;
  longint      data_edge;
endclass

interface evt_bench_if;
  // CLOCKS AND RESETS
  real  period_ns;
  logic clk;
  logic tck;
  logic rst_n;
  logic trst_n;
  logic cfg_div;                              // the chip's cfg_clk divider
  logic cfg_hold;                             // skips divider toggles to move the phase

  // The tile takes rst_n and scan_mode from copies made here, not from the class's writes through
  // the virtual interface. Verilator 5.046 leaves a net that depends on those writes alone at its
  // starting value, and the netlist's scan bypass of the reset synchronizers is such a net.
  logic rst_n_pin = 1'b0;
  logic scan_mode_pin = 1'b0;

  always @(rst_n) rst_n_pin <= rst_n;
  always @(scan_mode) scan_mode_pin <= scan_mode;

  // DUT PORTS
  logic         msg_in_valid;
  logic         msg_in_ready;
  logic         msg_in_head;
  logic         msg_in_class;
  logic [127:0] msg_in_data;
  logic [1:0]   msg_in_credit;
  logic         msg_out_valid;
  logic         msg_out_ready;
  logic         msg_out_head;
  logic         msg_out_class;
  logic [127:0] msg_out_data;
  logic [1:0]   msg_out_credit;
  logic         mem_req_valid;
  logic         mem_req_ready;
  logic         mem_req_head;
  logic [127:0] mem_req_data;
  logic         mem_req_credit;
  logic         mem_rsp_valid;
  logic         mem_rsp_ready;
  logic         mem_rsp_head;
  logic [127:0] mem_rsp_data;
  logic         mem_rsp_credit;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [11:0]  axi_awaddr;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [31:0]  axi_wdata;
  logic [3:0]   axi_wstrb;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [11:0]  axi_araddr;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         tms;
  logic         tdi;
  logic         tdo;
  logic [11:0]  scan_in;
  logic [11:0]  scan_out;
  logic         scan_en;
  logic         scan_mode;

  // BENCH STATE
  evt_model     model;
  longint       cycle;                        // rising clk edges so far
  int           release_edges;                    // clk edges since rst_n rose, saturating at 3
  int           cfg_release_edges;                // cfg_clk edges since rst_n rose
  longint       release_cycle;                // first cycle in which the clk domain is out of reset
  longint       cfg_release_cycle;
  bit           checks_armed;
  bit           hold_armed;                   // a BIST start was issued since the last rst_n
  bit           hold_seen;
  longint       hold_deadline;
  longint       last_progress;
  longint       last_activity;                // last flit on any port
  longint       max_cycles;
  int           reset_edges;                  // edges since the last rst_n activity
  logic [15:0]  code_base_now;
  logic [15:0]  code_base_old;
  bit           code_base_moving;
  bit           gen_known;
  logic [3:0]   gen_now;
  bit           gen_predicted;
  logic [3:0]   gen_next;
  bit           gen_avoid_valid;
  logic [3:0]   gen_avoid;


  // CYCLE COUNT AND RELEASE TRACKING
  always @(posedge clk) begin
    cycle <= cycle + 1;
    bench_cycle = cycle + 1;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_edges <= 0;
    end
    else if (release_edges < 3) begin
      release_edges <= release_edges + 1;
      if (release_edges == 1) release_cycle <= cycle + 1;
    end
  end

  // CONFIGURATION CLOCK DIVIDER
  always @(posedge clk) begin
    if (!cfg_hold) cfg_div <= ~cfg_div;
  end

  wire cfg_rise = !cfg_div && !cfg_hold;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_release_edges <= 0;
    end
    else if (cfg_rise && cfg_release_edges < 3) begin
      cfg_release_edges <= cfg_release_edges + 1;
      if (cfg_release_edges == 1) cfg_release_cycle <= cycle + 1;
    end
  end

  // MEMORY MODEL OF THE GATEWAY
  logic [31:0] gateway_mem[int];
  logic [31:0] mem_seed;

  function automatic logic [31:0] mem_word(logic [31:0] byte_address);
    int index;
    logic [31:0] value;
    index = int'(byte_address >> 2);
    if (gateway_mem.exists(index)) return gateway_mem[index];
    value = (byte_address * 32'h9E37_79B1) ^ mem_seed;
    value = value ^ (value >> 15);
    return value;
  endfunction

  // ORDER OF DELIVERY TO THE MODEL
  // Ingress queues a read response ahead of a message that completes in the same cycle. The two
  // port blocks below run in an order of the simulator's choosing, so a message body is held here
  // and given to the model after any response whose body moves on the same edge.
  bit           msg_held;
  bit           msg_held_class;
  logic [127:0] msg_held_head;
  logic [127:0] msg_held_body;
  longint       msg_held_cycle;

  function automatic void deliver_held(bit all);
    if (msg_held && (all || msg_held_cycle < cycle)) begin
      msg_held = 1'b0;
      model.deliver_message(msg_held_class, msg_held_head, msg_held_body);
    end
  endfunction

  // ROUTER: MSG_IN SENDER
  tx_packet_t   tx_queue[2][$];
  tx_packet_t   tx_current[2];
  bit           tx_busy[2];
  bit           tx_phase[2];                  // body is next
  int           tx_wait[2];
  int           tx_credit[2];
  bit           tx_head_open[2];              // a head went out without its body yet
  logic [127:0] tx_last_head[2];
  bit           tx_driving;
  bit           tx_drive_class;
  bit           tx_drive_head;
  bit           tx_prefer;
  bit           tx_random_class;
  longint       tx_first_move;                // first flit after the last release
  longint       tx_last_body_edge;
  int unsigned  tx_starved[2];                // cycles with a flit waiting for a credit
  int unsigned  tx_bodies;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      msg_in_valid <= 1'b0;
      msg_in_head <= 1'b0;
      msg_in_class <= 1'b0;
      msg_in_data <= '0;
      for (int c = 0; c < 2; c++) begin
        tx_credit[c] = CREDITS;
        tx_busy[c] = 1'b0;
        tx_phase[c] = 1'b0;
        tx_wait[c] = 0;
        tx_head_open[c] = 1'b0;
      end
      tx_driving = 1'b0;
      tx_first_move = -1;
    end
    else begin
      deliver_held(1'b0);
      for (int c = 0; c < 2; c++) begin
        if (msg_in_credit[c]) begin
          tx_credit[c]++;
          if (tx_credit[c] > CREDITS) begin
            bench_fail($sformatf("msg_in: class %0d credit returned with none outstanding", c));
            tx_credit[c] = CREDITS;
          end
        end
      end

      if (tx_driving && msg_in_ready) begin
        automatic int c = int'(tx_drive_class);
        tx_credit[c]--;
        last_progress = cycle;
        last_activity = cycle;
        if (tx_first_move < 0) tx_first_move = cycle + 1;
        if (tx_drive_head) begin
          tx_head_open[c] = 1'b1;
          tx_last_head[c] = tx_current[c].head;
          tx_phase[c] = 1'b1;
          tx_wait[c] = tx_current[c].gap;
          if (!tx_current[c].with_body) tx_busy[c] = 1'b0;
        end
        else begin
          if (tx_head_open[c]) begin
            msg_held = 1'b1;
            msg_held_class = c[0];
            msg_held_head = tx_last_head[c];
            msg_held_body = tx_current[c].body;
            msg_held_cycle = cycle;
          end
          else begin
            model.frame_error();
          end
          tx_head_open[c] = 1'b0;
          tx_busy[c] = 1'b0;
          tx_bodies++;
          tx_last_body_edge = cycle + 1;
        end
        tx_driving = 1'b0;
      end

      if (!tx_driving) begin
        bit eligible[2];
        int pick;
        for (int c = 0; c < 2; c++) begin
          if (!tx_busy[c] && tx_queue[c].size() > 0) begin
            tx_current[c] = tx_queue[c].pop_front();
            tx_busy[c] = 1'b1;
            tx_phase[c] = !tx_current[c].with_head;
            tx_wait[c] = 0;
          end
          if (tx_busy[c] && tx_wait[c] > 0) tx_wait[c]--;
          eligible[c] = tx_busy[c] && tx_wait[c] == 0 && tx_credit[c] > 0 && release_edges >= 1;
          if (tx_busy[c] && tx_credit[c] == 0) tx_starved[c]++;
        end
        pick = -1;
        if (eligible[0] && eligible[1]) pick = tx_random_class ? int'($urandom_range(0, 1)) : int'(tx_prefer);
        else if (eligible[0]) pick = 0;
        else if (eligible[1]) pick = 1;
        if (pick >= 0) begin
          tx_driving = 1'b1;
          tx_drive_class = pick[0];
          tx_drive_head = !tx_phase[pick];
          tx_prefer = !pick[0];
          msg_in_valid <= 1'b1;
          msg_in_head <= !tx_phase[pick];
          msg_in_class <= pick[0];
          msg_in_data <= tx_phase[pick] ? tx_current[pick].body : tx_current[pick].head;
        end
        else begin
          msg_in_valid <= 1'b0;
          msg_in_head <= 1'b0;
          msg_in_data <= '0;
        end
      end
    end
  end

  // ROUTER: MSG_OUT RECEIVER
  rx_packet_t   msg_log[$];
  int           rx_fill[2];
  longint       rx_release[2][$];
  bit           rx_hold[2];
  int           rx_delay;
  bit           rx_expect_body;
  bit           rx_body_class;
  logic [127:0] rx_head_data;
  longint       rx_head_edge;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      msg_out_ready <= 1'b0;
      msg_out_credit <= '0;
      for (int c = 0; c < 2; c++) begin
        rx_fill[c] = 0;
        rx_release[c].delete();
      end
      rx_expect_body = 1'b0;
    end
    else begin
      logic [1:0] pulse;
      msg_out_ready <= (release_edges >= 1);
      if (msg_out_valid && msg_out_ready) begin
        automatic int c = int'(msg_out_class);
        last_progress = cycle;
        last_activity = cycle;
        if (rx_fill[c] >= CREDITS) bench_fail($sformatf("msg_out: class %0d flit sent without a credit", c));
        rx_fill[c]++;
        rx_release[c].push_back(cycle + rx_delay);
        if (msg_out_head) begin
          if (rx_expect_body) bench_fail("msg_out: a head flit arrived where the body of the previous packet was due");
          if (msg_out_data[127:64] != '0) bench_fail($sformatf("msg_out: head flit bits 127:64 are %016h, not zero", msg_out_data[127:64]));
          if (msg_out_class != (msg_out_data[31:24] == 8'hFF))
            bench_fail($sformatf("msg_out: class %0d for thread field 0x%02h", msg_out_class, msg_out_data[31:24]));
          rx_expect_body = 1'b1;
          rx_body_class = msg_out_class;
          rx_head_data = msg_out_data;
          rx_head_edge = cycle + 1;
        end
        else if (!rx_expect_body) begin
          bench_fail("msg_out: body flit without a head");
        end
        else begin
          rx_packet_t packet;
          if (msg_out_class != rx_body_class) bench_fail("msg_out: body flit in another class than its head");
          rx_expect_body = 1'b0;
          packet.klass = rx_body_class;
          packet.head = rx_head_data;
          packet.body = msg_out_data;
          packet.head_edge = rx_head_edge;
          msg_log.push_back(packet);
          check_message(packet);
        end
      end
      pulse = '0;
      for (int c = 0; c < 2; c++) begin
        if (rx_release[c].size() > 0 && !rx_hold[c] && rx_release[c][0] <= cycle) begin
          void'(rx_release[c].pop_front());
          rx_fill[c]--;
          pulse[c] = 1'b1;
        end
      end
      msg_out_credit <= pulse;
    end
  end

  function automatic void check_message(rx_packet_t packet);
    string who;
    if (model.match_msg(packet.head, packet.body, who)) return;
    if (packet.head[13:0] == HELLO_ENTRY && model.bind_tag(int'(packet.body[63:32]), int'(packet.body[31:0]))) begin
      if (model.match_msg(packet.head, packet.body, who)) return;
    end
    bench_fail($sformatf("msg_out: unexpected packet class %0d head %016h body %032h", packet.klass, packet.head[63:0], packet.body));
    model.report_open(4);
  endfunction

  // GATEWAY: MEM_REQ RECEIVER
  response_t    rsp_queue[$];
  int           gateway_fill;
  longint       gateway_release[$];
  bit           gateway_hold;
  int           gateway_delay;
  bit           gateway_expect_body;
  logic [127:0] gateway_head_data;
  int           rsp_delay_min;
  int           rsp_delay_max;
  int unsigned  fills_seen;
  int unsigned  reads_seen;
  int unsigned  writes_seen;
  bit           fill_guard[int];              // code lines that no fill may ask for
  logic [31:0]  code_memory[int];             // code words by byte address / 4, ahead of model.code
  rx_packet_t   mem_log[$];
  longint       gateway_head_edge;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_req_ready <= 1'b0;
      mem_req_credit <= 1'b0;
      gateway_fill = 0;
      gateway_release.delete();
      gateway_expect_body = 1'b0;
    end
    else begin
      logic pulse;
      mem_req_ready <= (release_edges >= 1);
      if (mem_req_valid && mem_req_ready) begin
        last_progress = cycle;
        last_activity = cycle;
        if (gateway_fill >= CREDITS) bench_fail("mem_req: flit sent without a credit");
        gateway_fill++;
        gateway_release.push_back(cycle + gateway_delay);
        if (mem_req_head) begin
          if (gateway_expect_body) bench_fail("mem_req: a head flit arrived where the body of the previous request was due");
          gateway_expect_body = 1'b1;
          gateway_head_data = mem_req_data;
          gateway_head_edge = cycle + 1;
        end
        else if (!gateway_expect_body) begin
          bench_fail("mem_req: body flit without a head");
        end
        else begin
          rx_packet_t request;
          gateway_expect_body = 1'b0;
          request.klass = 1'b0;
          request.head = gateway_head_data;
          request.body = mem_req_data;
          request.head_edge = gateway_head_edge;
          mem_log.push_back(request);
          gateway_request(gateway_head_data, mem_req_data);
        end
      end
      pulse = 1'b0;
      if (gateway_release.size() > 0 && !gateway_hold && gateway_release[0] <= cycle) begin
        void'(gateway_release.pop_front());
        gateway_fill--;
        pulse = 1'b1;
      end
      mem_req_credit <= pulse;
    end
  end

  function automatic void check_generation(logic [3:0] generation);
    if (!gen_known) begin
      if (gen_predicted && generation != gen_next)
        bench_fail($sformatf("generation %0d after reset, expected %0d", generation, gen_next));
      if (gen_avoid_valid && generation == gen_avoid)
        bench_fail($sformatf("generation %0d did not advance across the reset", generation));
      gen_known = 1'b1;
      gen_now = generation;
      gen_avoid_valid = 1'b0;
    end
    else if (generation != gen_now) begin
      bench_fail($sformatf("request generation %0d, the tile's current one is %0d", generation, gen_now));
    end
  endfunction

  function automatic void gateway_request(logic [127:0] head, logic [127:0] body);
    response_t response;
    string who;
    logic [31:0] address;
    address = head[31:0];
    check_generation(head[37:34]);
    response.head = head;
    response.epoch = model.epoch;
    response.ready = cycle + $urandom_range(rsp_delay_min, rsp_delay_max);
    response.thread = -1;
    response.head_only = 1'b0;
    response.body_only = 1'b0;
    case (head[33:32])
      KIND_FILL: begin
        fills_seen++;
        if (address[3:0] != 4'b0) bench_fail($sformatf("fill address 0x%08h is not a line address", address));
        if (address[31:16] != code_base_now && !(code_base_moving && address[31:16] == code_base_old))
          bench_fail($sformatf("fill address 0x%08h is outside the code window at 0x%04h0000", address, code_base_now));
        if (head[127:64] != '0 || body != '0) bench_fail("fill request carries data");
        if (fill_guard.exists(int'(address[15:4])))
          bench_fail($sformatf("fill of code line 0x%03h, which lies past a yield and is no entry line", address[15:4]));
        for (int k = 0; k < 4; k++) begin
          automatic int word = int'(address >> 2) + k;
          response.body[32*k +: 32] = code_memory.exists(word) ? code_memory[word] : model.code[{address[15:4], 2'(k)}];
        end
        rsp_queue.push_back(response);
      end
      KIND_READ: begin
        reads_seen++;
        if (!model.match_mem(head, body, who))
          bench_fail($sformatf("mem_req: unexpected read head %032h", head));
        response.thread = int'(head[88 +: 8]);
        for (int k = 0; k < 4; k++) response.body[32*k +: 32] = mem_word({address[31:4], 4'b0} + 4 * k);
        rsp_queue.push_back(response);
      end
      KIND_WRITE: begin
        writes_seen++;
        if (!model.match_mem(head, body, who))
          bench_fail($sformatf("mem_req: unexpected write of %08h to 0x%08h", body[31:0], address));
        gateway_mem[int'(address >> 2)] = body[31:0];
      end
      default: bench_fail($sformatf("mem_req: request of kind 3, head %032h", head));
    endcase
  endfunction

  // GATEWAY: MEM_RSP SENDER
  response_t    rsp_current;
  bit           rsp_busy;
  bit           rsp_phase;
  int           rsp_wait;
  int           rsp_gap;
  int           rsp_credit;
  bit           rsp_driving;
  bit           rsp_hold;
  bit           rsp_hold_reads;               // read responses wait, fills still go
  int           rsp_hold_thread;              // responses for this thread wait
  bit           rsp_reorder;
  longint       rsp_first_move;
  longint       response_cycle[128];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_rsp_valid <= 1'b0;
      mem_rsp_head <= 1'b0;
      mem_rsp_data <= '0;
      rsp_credit = CREDITS;
      if (rsp_busy) rsp_queue.push_front(rsp_current);
      rsp_busy = 1'b0;
      rsp_driving = 1'b0;
      rsp_first_move = -1;
    end
    else begin
      deliver_held(1'b0);
      if (mem_rsp_credit) begin
        rsp_credit++;
        if (rsp_credit > CREDITS) begin
          bench_fail("mem_rsp: credit returned with none outstanding");
          rsp_credit = CREDITS;
        end
      end

      if (rsp_driving && mem_rsp_ready) begin
        rsp_credit--;
        last_progress = cycle;
        last_activity = cycle;
        if (rsp_first_move < 0) rsp_first_move = cycle + 1;
        if (!rsp_phase) begin
          rsp_phase = 1'b1;
          rsp_wait = rsp_gap;
          if (rsp_current.head_only) rsp_busy = 1'b0;
        end
        else if (rsp_current.body_only) begin
          model.frame_error();
          rsp_busy = 1'b0;
        end
        else begin
          model.deliver_response(rsp_current.head, rsp_current.body, rsp_current.epoch);
          deliver_held(1'b1);
          if (rsp_current.thread >= 0 && rsp_current.thread < 128) response_cycle[rsp_current.thread] = cycle;
          rsp_busy = 1'b0;
        end
        rsp_driving = 1'b0;
      end

      if (!rsp_driving) begin
        if (!rsp_busy && !rsp_hold) begin
          int pick;
          int ready_count;
          pick = -1;
          ready_count = 0;
          foreach (rsp_queue[i]) begin
            if (rsp_queue[i].ready <= cycle && !(rsp_hold_thread >= 0 && rsp_queue[i].thread == rsp_hold_thread) &&
                !(rsp_hold_reads && rsp_queue[i].thread >= 0)) begin
              ready_count++;
              if (pick < 0 || (rsp_reorder && $urandom_range(0, ready_count - 1) == 0)) pick = i;
            end
          end
          if (pick >= 0) begin
            rsp_current = rsp_queue[pick];
            rsp_queue.delete(pick);
            rsp_busy = 1'b1;
            rsp_phase = rsp_current.body_only;
            rsp_wait = 0;
          end
        end
        if (rsp_busy && rsp_wait > 0) rsp_wait--;
        if (rsp_busy && rsp_wait == 0 && rsp_credit > 0 && release_edges >= 1) begin
          rsp_driving = 1'b1;
          mem_rsp_valid <= 1'b1;
          mem_rsp_head <= !rsp_phase;
          mem_rsp_data <= rsp_phase ? rsp_current.body : rsp_current.head;
        end
        else begin
          mem_rsp_valid <= 1'b0;
          mem_rsp_head <= 1'b0;
          mem_rsp_data <= '0;
        end
      end
    end
  end

  // AXI4-LITE MASTER

  axi_op        axi_wq[$];
  axi_op        axi_rq[$];
  axi_op        write_current;
  axi_op        read_current;
  int           aw_wait;
  int           w_wait;
  int           b_wait;
  int           ar_wait;
  int           r_wait;
  bit           prev_bvalid;
  bit           prev_bready;
  logic [1:0]   prev_bresp;
  bit           prev_rvalid;
  bit           prev_rready;
  logic [31:0]  prev_rdata;
  logic [1:0]   prev_rresp;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_awvalid <= 1'b0;
      axi_awaddr <= '0;
      axi_wvalid <= 1'b0;
      axi_wdata <= '0;
      axi_wstrb <= 4'hF;
      axi_bready <= 1'b0;
      axi_arvalid <= 1'b0;
      axi_araddr <= '0;
      axi_rready <= 1'b0;
      if (write_current != null) write_current.done = 1'b1;
      if (read_current != null) read_current.done = 1'b1;
      write_current = null;
      read_current = null;
      prev_bvalid = 1'b0;
      prev_rvalid = 1'b0;
      prev_bready = 1'b0;
      prev_rready = 1'b0;
    end
    else if (cfg_rise && cfg_release_edges >= 1) begin
      // response channel stability
      if (prev_bvalid && !prev_bready && (!axi_bvalid || axi_bresp != prev_bresp))
        bench_fail("AXI: bvalid or bresp changed before the handshake");
      if (prev_rvalid && !prev_rready && (!axi_rvalid || axi_rdata != prev_rdata || axi_rresp != prev_rresp))
        bench_fail("AXI: rvalid or rdata changed before the handshake");
      prev_bvalid = axi_bvalid;
      prev_bready = axi_bready;
      prev_bresp = axi_bresp;
      prev_rvalid = axi_rvalid;
      prev_rready = axi_rready;
      prev_rdata = axi_rdata;
      prev_rresp = axi_rresp;

      // write channel
      if (write_current == null && axi_wq.size() > 0) begin
        write_current = axi_wq.pop_front();
        aw_wait = write_current.aw_delay;
        w_wait = write_current.w_delay;
        b_wait = write_current.resp_delay;
      end
      if (axi_bvalid) begin
        if (write_current == null) bench_fail("AXI: bvalid with no write outstanding");
        else if (!(write_current.aw_done && write_current.w_done)) bench_fail("AXI: bvalid before both write address and data were taken");
      end
      if (write_current != null) begin
        if (axi_awvalid && axi_awready) begin
          write_current.aw_done = 1'b1;
          write_current.addr_edge = cycle + 1;
          axi_awvalid <= 1'b0;
          last_progress = cycle;
        end
        if (axi_wvalid && axi_wready) begin
          write_current.w_done = 1'b1;
          write_current.data_edge = cycle + 1;
          axi_wvalid <= 1'b0;
          last_progress = cycle;
        end
        if (axi_bvalid && axi_bready) begin
          write_current.done = 1'b1;
          if (axi_bresp != 2'b00) bench_fail($sformatf("AXI: write to 0x%03h answered %0d, not OKAY", write_current.addr, axi_bresp));
          axi_bready <= 1'b0;
          write_current = null;
          last_progress = cycle;
        end
        else begin
          if (!write_current.aw_done && !axi_awvalid) begin
            if (aw_wait == 0) begin
              axi_awvalid <= 1'b1;
              axi_awaddr <= write_current.addr;
            end
            else begin
              aw_wait--;
            end
          end
          if (!write_current.w_done && !axi_wvalid) begin
            if (w_wait == 0) begin
              axi_wvalid <= 1'b1;
              axi_wdata <= write_current.data;
              axi_wstrb <= 4'hF;
            end
            else begin
              w_wait--;
            end
          end
          if (!axi_bready) begin
            if (b_wait == 0) axi_bready <= 1'b1;
            else b_wait--;
          end
        end
      end

      // read channel
      if (read_current == null && axi_rq.size() > 0) begin
        read_current = axi_rq.pop_front();
        ar_wait = read_current.aw_delay;
        r_wait = read_current.resp_delay;
      end
      if (axi_rvalid) begin
        if (read_current == null) bench_fail("AXI: rvalid with no read outstanding");
        else if (!read_current.aw_done) bench_fail("AXI: rvalid before the read address was taken");
      end
      if (read_current != null) begin
        if (axi_arvalid && axi_arready) begin
          read_current.aw_done = 1'b1;
          read_current.addr_edge = cycle + 1;
          axi_arvalid <= 1'b0;
          last_progress = cycle;
        end
        if (axi_rvalid && axi_rready) begin
          read_current.rdata = axi_rdata;
          read_current.done = 1'b1;
          if (axi_rresp != 2'b00) bench_fail($sformatf("AXI: read of 0x%03h answered %0d, not OKAY", read_current.addr, axi_rresp));
          axi_rready <= 1'b0;
          read_current = null;
          last_progress = cycle;
        end
        else begin
          if (!read_current.aw_done && !axi_arvalid) begin
            if (ar_wait == 0) begin
              axi_arvalid <= 1'b1;
              axi_araddr <= read_current.addr;
            end
            else begin
              ar_wait--;
            end
          end
          if (!axi_rready) begin
            if (r_wait == 0) axi_rready <= 1'b1;
            else r_wait--;
          end
        end
      end
    end
  end

  // PORT CHECKS
  logic [40:0] axi_sample_prev;
  bit          cfg_div_prev;

  always @(negedge rst_n) begin
    #0.02;
    if (checks_armed) check_ports_low("in the cycle rst_n falls", 1'b1);
  end

  function automatic void check_ports_low(string where, bit with_axi);
    if (msg_in_ready || msg_in_credit != '0 || msg_out_valid || mem_req_valid || mem_rsp_ready || mem_rsp_credit)
      bench_fail($sformatf("ports not low %s: msg_in_ready %0d msg_in_credit %0d msg_out_valid %0d mem_req_valid %0d mem_rsp_ready %0d mem_rsp_credit %0d",
                           where, msg_in_ready, msg_in_credit, msg_out_valid, mem_req_valid, mem_rsp_ready, mem_rsp_credit));
    if (with_axi && (axi_awready || axi_wready || axi_bvalid || axi_arready || axi_rvalid))
      bench_fail($sformatf("AXI outputs not low %s", where));
  endfunction

  function automatic void check_ports_open(string where);
    if (!msg_in_ready || !mem_rsp_ready || !axi_awready || !axi_wready || !axi_arready)
      bench_fail($sformatf("ports not open %s: msg_in_ready %0d mem_rsp_ready %0d axi_awready %0d axi_wready %0d axi_arready %0d",
                           where, msg_in_ready, mem_rsp_ready, axi_awready, axi_wready, axi_arready));
  endfunction

  always @(posedge clk) begin
    logic [40:0] axi_sample;
    if (!rst_n) reset_edges = 0;
    else if (reset_edges < 100) reset_edges++;
    if (checks_armed) begin
      if (release_edges < 2) begin
        check_ports_low("while the clk domain is in reset", 1'b0);
      end
      else if (!hold_seen) begin
        if (!msg_in_ready || !mem_rsp_ready) begin
          if (hold_armed) begin
            hold_seen = 1'b1;
            model.forget_scratchpad();
          end
          else bench_fail($sformatf("ready low while out of reset: msg_in_ready %0d mem_rsp_ready %0d", msg_in_ready, mem_rsp_ready));
        end
        if (hold_armed && !hold_seen && cycle > hold_deadline) bench_fail("R8: the core was not held after the BIST start");
      end
      if (hold_seen) check_ports_low("while BIST holds the core", 1'b0);
      if (cfg_release_edges < 2 && (axi_awready || axi_wready || axi_bvalid || axi_arready || axi_rvalid))
        bench_fail("AXI outputs not low while the cfg_clk domain is in reset");

      // Outputs of the cfg_clk domain may change only at a rising edge of the chip's cfg_clk.
      axi_sample = {axi_awready, axi_wready, axi_bvalid, axi_bresp, axi_arready, axi_rvalid, axi_rresp, axi_rdata};
      if (reset_edges >= 3 && axi_sample != axi_sample_prev && !(cfg_div && !cfg_div_prev))
        bench_fail("R9: an AXI output changed away from the rising edge of the chip's cfg_clk");
      axi_sample_prev = axi_sample;
    end
    cfg_div_prev = cfg_div;

    if (checks_armed && cycle - last_progress > WATCHDOG_CYCLES)
      bench_fatal($sformatf("watchdog: nothing moved for %0d cycles", WATCHDOG_CYCLES));
    if (cycle > max_cycles) bench_fatal($sformatf("run exceeded %0d cycles", max_cycles));
  end

  // ACTIVITY COUNTS
  // Macro counts are filled only by the probe in the bench module (EVT_MACRO_PROBE).
  bit           activity_armed;
  bit           macro_probe = 1'b0;
  longint       activity_cycles;
  longint       port_valid[4];                // msg_in, msg_out, mem_req, mem_rsp
  longint       macro_reads[MACROS];
  longint       macro_writes[MACROS];

  always @(posedge clk) begin
    if (activity_armed) begin
      activity_cycles++;
      port_valid[0] += longint'(msg_in_valid);
      port_valid[1] += longint'(msg_out_valid);
      port_valid[2] += longint'(mem_req_valid);
      port_valid[3] += longint'(mem_rsp_valid);
    end
  end

  // DISPATCH PROBE
  // Filled only by the probe in the bench module (EVT_SLOT_PROBE), for the log.
  bit                            slot_probe = 1'b0;
  logic [LANES-1:0]              probe_slot_full;
  logic [LANES-1:0][TID_W-1:0]   probe_slot_thread;
  logic [LANES-1:0]              probe_slot_same;
  logic [LANES-1:0]              probe_running;
  logic [LANES-1:0][TID_W-1:0]   probe_run_thread;
  logic [LANES-1:0]              probe_held;

endinterface

class evt_bench;
  virtual evt_bench_if bus;
  evt_model model;

  function new(virtual evt_bench_if bus_handle);
    bus = bus_handle;
    model = bus.model;
  endfunction

  function void check(bit condition, string message);
    if (!condition) bench_fail(message);
  endfunction

  int           asm_pc;
  int           tag_counter;

  // PROGRAM ASSEMBLY
  function void org(int word_address);
    asm_pc = word_address;
  endfunction

  function void put(logic [31:0] instr);
    model.code[asm_pc & 'h3FFF] = instr;
    asm_pc++;
  endfunction

  function void put_li(int rd, logic [31:0] value);
    logic [31:0] upper;
    if ($signed(value) >= -2048 && $signed(value) < 2048) begin
      put(rv_addi(rd, ZERO, int'(value)));
    end
    else begin
      upper = value + 32'h800;
      put(rv_lui(rd, int'(upper[31:12])));
      put(rv_addi(rd, rd, int'({{20{value[11]}}, value[11:0]})));
    end
  endfunction

  function int here();
    return asm_pc;
  endfunction

  // Branch or jump at `from` to the current position
  function void patch_branch(int from, logic [31:0] pattern);
    int offset;
    offset = (asm_pc - from) * 4;
    if (pattern[6:0] == 7'b1101111) model.code[from & 'h3FFF] = rv_jal(int'(pattern[11:7]), offset);
    else model.code[from & 'h3FFF] = encode_b(offset, int'(pattern[24:20]), int'(pattern[19:15]), int'(pattern[14:12]));
  endfunction

  function logic [31:0] lo_word(logic [13:0] entry, logic [7:0] thread = 8'h00);
    logic [63:0] word;
    word = event_word(int'(entry), int'(thread));
    return word[31:0];
  endfunction

  function int new_tag();
    tag_counter++;
    return 32'h7A00_0000 + tag_counter;
  endfunction

  function int tx_pending();
    return bus.tx_queue[0].size() + bus.tx_queue[1].size() + int'(bus.tx_busy[0]) + int'(bus.tx_busy[1]);
  endfunction

  task send_packet(bit klass, logic [63:0] word, logic [31:0] op0, logic [31:0] op1,
                   logic [31:0] op2, logic [31:0] op3, int gap = 0);
    tx_packet_t packet;
    packet.klass = klass;
    packet.head = {64'b0, word};
    packet.body = {op3, op2, op1, op0};
    packet.with_head = 1'b1;
    packet.with_body = 1'b1;
    packet.gap = gap;
    bus.tx_queue[klass].push_back(packet);
  endtask

  task send_event(int tid, int entry, logic [31:0] op0 = 0, logic [31:0] op1 = 0,
                  logic [31:0] op2 = 0, logic [31:0] op3 = 0);
    send_packet(1'b0, event_word(entry, tid, 0), op0, op1, op2, op3);
  endtask

  task send_alloc(int entry, int tag, logic [31:0] op1 = 0, logic [31:0] op2 = 0,
                  logic [31:0] op3 = 0);
    send_packet(1'b1, event_word(entry, 'hFF, 0), tag, op1, op2, op3);
  endtask

  task axi_wait(axi_op op, string what);
    longint limit;
    limit = bus.cycle + 4000;
    while (!op.done) begin
      @(posedge bus.clk);
      if (bus.cycle > limit) bench_fatal($sformatf("AXI: %s of 0x%03h got no response", what, op.addr));
    end
  endtask

  task axi_write(logic [11:0] addr, logic [31:0] data, int aw_delay = 0, int w_delay = 0,
                 int resp_delay = 0);
    axi_op op;
    op = new();
    op.addr = addr;
    op.data = data;
    op.aw_delay = aw_delay;
    op.w_delay = w_delay;
    op.resp_delay = resp_delay;
    bus.axi_wq.push_back(op);
    axi_wait(op, "write");
    if (addr == 12'h008) begin
      bus.code_base_now = data[31:16];
      bus.code_base_moving = 1'b0;
    end
    if (addr == 12'h004) model.tile_id = data[8:0];
  endtask

  task axi_read(logic [11:0] addr, output logic [31:0] data, input int resp_delay = 0);
    axi_op op;
    op = new();
    op.addr = addr;
    op.resp_delay = resp_delay;
    bus.axi_rq.push_back(op);
    axi_wait(op, "read");
    data = op.rdata;
  endtask

  task axi_expect(logic [11:0] addr, logic [31:0] expected, string what);
    logic [31:0] value;
    axi_read(addr, value);
    check(value == expected, $sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h", what, addr, value, expected));
  endtask

  task set_code_base(logic [15:0] base);
    bus.code_base_old = bus.code_base_now;
    bus.code_base_moving = 1'b1;
    axi_write(12'h008, {base, 16'h0});
  endtask

  // TAP DRIVER
  bit tap_in_reset;                           // the TAP sits in Test-Logic-Reset

  task tap_pulse_trst(real low_ns);
    bus.trst_n = 1'b0;
    #(low_ns);
    bus.trst_n = 1'b1;
    tap_in_reset = 1'b1;
  endtask

  task tap_leave_reset();
    bit out;
    if (tap_in_reset) tap_step(1'b0, 1'b0, out);
  endtask

  task tap_step(bit tms_value, bit tdi_value, output bit tdo_value);
    @(negedge bus.tck);
    bus.tms = tms_value;
    bus.tdi = tdi_value;
    @(posedge bus.tck);
    tdo_value = bus.tdo;
    bus.last_progress = bus.cycle;
    tap_in_reset = 1'b0;
  endtask

  task tap_logic_reset();
    bit out;
    repeat (5) tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
  endtask

  // Run-Test/Idle to Run-Test/Idle
  task tap_instruction(logic [3:0] code, string where);
    bit out;
    logic [3:0] captured;
    tap_leave_reset();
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
    check(captured[1:0] == 2'b01, $sformatf("%s: instruction register captured %04b, IEEE 1149.1 requires 01 in bits 1:0", where, captured));
  endtask

  // Run-Test/Idle to Run-Test/Idle through Update-DR
  task tap_data(int length, logic [63:0] data_in, output logic [63:0] data_out);
    bit out;
    data_out = '0;
    tap_leave_reset();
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

  // Reads IDCODE through Pause-DR and loads an instruction through Pause-IR, the paths that the
  // plain shifts above never take.
  task tap_check_pauses(string where);
    bit out;
    logic [31:0] value;
    logic [3:0] captured;
    tap_leave_reset();
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    for (int i = 0; i < 13; i++) begin
      tap_step(i == 12, 1'b0, out);
      value[i] = out;
    end
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    for (int i = 13; i < 32; i++) begin
      tap_step(i == 31, 1'b0, out);
      value[i] = out;
    end
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    check(value == IDCODE, $sformatf("%s: IDCODE read through Pause-DR gives 0x%08h", where, value));

    // BYPASS loaded through Pause-IR, then Capture-DR straight to Exit1-DR
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b0, 1'b1, out);
    tap_step(1'b1, 1'b1, out);
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b0, 1'b1, out);
    tap_step(1'b1, 1'b1, out);
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_data(4, 64'hA, value);
    check(value[3:0] == 4'b0100, $sformatf("%s: BYPASS after Pause-IR returned %04b for 1010", where, value[3:0]));

    // IDCODE loaded with Capture-IR straight to Exit1-IR, then Pause-IR and Exit2-IR back to Shift-IR
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, i == 0, out);
      captured[i] = out;
    end
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    check(captured[1:0] == 2'b01, $sformatf("%s: instruction register captured %04b before Exit1-IR", where, captured));
    tap_check_idcode({where, ", IDCODE after Capture-IR to Exit1-IR"});
  endtask

  task tap_check_idcode(string where);
    logic [63:0] value;
    tap_data(32, 64'h0, value);
    check(value[31:0] == IDCODE, $sformatf("%s: IDCODE reads 0x%08h", where, value[31:0]));
  endtask

  task tap_check_bypass(string where);
    logic [63:0] value;
    logic [63:0] pattern;
    pattern = 64'h0000_0000_00B5_3C69;
    tap_instruction(4'hF, where);
    tap_data(25, pattern, value);
    check(value[0] == 1'b0, $sformatf("%s: BYPASS captured %0d, not 0", where, value[0]));
    check(value[24:1] == pattern[23:0], $sformatf("%s: BYPASS returned %06h for %06h", where, value[24:1], pattern[23:0]));
  endtask

  task tap_bist_status(output logic [18:0] status);
    logic [63:0] value;
    tap_instruction(4'h9, "BIST_STATUS");
    tap_data(19, 64'h0, value);
    status = value[18:0];
  endtask

  task tap_bist_control(logic [1:0] bits);
    logic [63:0] value;
    tap_instruction(4'h8, "BIST_CTRL");
    tap_data(2, {62'b0, bits}, value);
  endtask

  // RESETS
  task wait_cycles(int count);
    repeat (count) @(posedge bus.clk);
  endtask

  task note_reset_generation();
    if (bus.gen_known) begin
      bus.gen_predicted = 1'b1;
      bus.gen_next = bus.gen_now + 4'd1;
    end
    else if (bus.gen_predicted) begin
      bus.gen_next = bus.gen_next + 4'd1;
    end
    bus.gen_known = 1'b0;
  endtask

  // Asserts rst_n away from the clk edges, at once when the caller is already between edges.
  task assert_reset(bit quiescent, bit now = 1'b0);
    if (!now) begin
      @(posedge bus.clk);
      #(bus.period_ns * 0.3);
    end
    bus.rst_n = 1'b0;
    bus.tx_queue[0].delete();
    bus.tx_queue[1].delete();
    bus.deliver_held(1'b1);
    model.reset(quiescent);
    note_reset_generation();
    bus.hold_armed = 1'b0;
    bus.hold_seen = 1'b0;
    bus.code_base_now = '0;
    bus.code_base_moving = 1'b0;
    bus.msg_log.delete();
    bus.mem_log.delete();
  endtask

  // A phase flip holds the divider for one edge while in reset.
  task release_reset(int low_cycles = 6, bit flip_phase = 1'b0);
    if (flip_phase) begin
      @(posedge bus.clk);
      #(bus.period_ns * 0.5);
      bus.cfg_hold = 1'b1;
      @(posedge bus.clk);
      #(bus.period_ns * 0.5);
      bus.cfg_hold = 1'b0;
    end
    repeat (low_cycles) @(posedge bus.clk);
    #(bus.period_ns * 0.5);
    bus.rst_n = 1'b1;
    bus.last_progress = bus.cycle;
  endtask

  task core_reset(bit quiescent, int low_cycles = 6, bit flip_phase = 1'b0);
    assert_reset(quiescent);
    release_reset(low_cycles, flip_phase);
  endtask

  // Returns between the edges that move the head and the body of a msg_out or mem_req packet.
  task wait_until_between_flits(bit memory);
    longint deadline;
    deadline = bus.cycle + 2000;
    forever begin
      @(posedge bus.clk);
      #(bus.period_ns * 0.2);
      if (memory ? bus.gateway_expect_body : bus.rx_expect_body) break;
      if (bus.cycle > deadline) bench_fatal("no packet left the tile");
    end
  endtask

  task wait_release();
    while (bus.release_edges < 2 || bus.cfg_release_edges < 2) @(posedge bus.clk);
  endtask

  // QUIESCENCE
  // With allow_waiting, allocations may stay parked in class 1 while every ID is taken.
  task wait_quiet(string where, int limit = 20000, int quiet = 48, bit allow_waiting = 1'b0);
    longint deadline;
    bit settled;
    deadline = bus.cycle + limit;
    forever begin
      @(posedge bus.clk);
      settled = bus.tx_queue[0].size() == 0 && !bus.tx_busy[0] && !bus.rsp_busy && bus.rsp_queue.size() == 0 &&
                model.outstanding() == 0 && bus.cycle - bus.last_activity >= quiet;
      if (!allow_waiting) settled = settled && tx_pending() == 0 && model.unbound.size() == 0;
      if (settled) break;
      if (bus.cycle > deadline) begin
        bench_fail($sformatf("%s: the tile did not settle in %0d cycles (%0d outputs missing, %0d allocations unbound, %0d packets unsent, %0d responses queued)",
                             where, limit, model.outstanding(), model.unbound.size(), tx_pending(), bus.rsp_queue.size()));
        model.report_open(8);
        break;
      end
    end
  endtask

  // REGISTER CHECKS AGAINST THE MODEL
  task check_counters(string where);
    axi_expect(12'h020, {26'b0, model.err_flags}, {where, ", ERR_FLAGS"});
    axi_expect(12'h024, model.drop_count, {where, ", DROP_COUNT"});
    axi_expect(12'h028, model.stale_count, {where, ", STALE_COUNT"});
    axi_expect(12'h02C, model.event_count, {where, ", EVENT_COUNT"});
    axi_expect(12'h030, model.instr_count, {where, ", INSTR_COUNT"});
    axi_expect(12'h038, model.threads_live(), {where, ", THREADS_LIVE"});
  endtask

  task clear_flags();
    axi_write(12'h020, 32'h3F);
    model.err_flags = '0;
  endtask

  // RUN START
  task power_up();
    bus.rst_n = 1'b1;
    bus.trst_n = 1'b1;
    bus.cfg_div = 1'b0;
    bus.cfg_hold = 1'b0;
    bus.tms = 1'b1;
    bus.tdi = 1'b0;
    bus.scan_in = '0;
    bus.scan_en = 1'b0;
    bus.scan_mode = 1'b0;
    bus.msg_in_valid = 1'b0;
    bus.mem_rsp_valid = 1'b0;
    bus.cycle = 0;
    bus.tx_bodies = 0;
    bus.tx_starved = '{0, 0};
    bus.fills_seen = 0;
    bus.reads_seen = 0;
    bus.writes_seen = 0;
    bus.last_progress = 0;
    bus.last_activity = 0;
    bus.checks_armed = 1'b0;
    bus.hold_armed = 1'b0;
    bus.hold_seen = 1'b0;
    bus.gen_known = 1'b0;
    bus.gen_predicted = 1'b0;
    bus.gen_avoid_valid = 1'b0;
    bus.code_base_now = '0;
    bus.code_base_moving = 1'b0;
    bus.rsp_delay_min = 2;
    bus.rsp_delay_max = 6;
    bus.rsp_hold = 1'b0;
    bus.rsp_hold_reads = 1'b0;
    bus.rsp_hold_thread = -1;
    bus.rsp_reorder = 1'b0;
    bus.rsp_gap = 0;
    bus.rsp_busy = 1'b0;
    bus.rx_delay = 0;
    bus.rx_hold[0] = 1'b0;
    bus.rx_hold[1] = 1'b0;
    bus.gateway_hold = 1'b0;
    bus.gateway_delay = 0;
    bus.tx_random_class = 1'b0;
    bus.tx_prefer = 1'b0;
    bus.mem_seed = 32'h5EED_1234;
    tag_counter = 0;
    bus.reset_edges = 0;

    // rst_n falls before the first clk edge, so that no port is judged from a random start
    #0.1;
    bus.rst_n = 1'b0;
    bus.trst_n = 1'b0;
    repeat (7) @(posedge bus.clk);
    bus.checks_armed = 1'b1;
    #(bus.period_ns * 0.5);
    bus.trst_n = 1'b1;
    bus.rst_n = 1'b1;
    tap_in_reset = 1'b1;
    wait_release();
  endtask

  task configure(logic [8:0] tile);
    axi_write(12'h004, {23'b0, tile});
    set_code_base(CODE_WINDOW);
  endtask

  task finish_run();
    bus.deliver_held(1'b1);
    if (model.outstanding() != 0 || model.unbound.size() != 0) begin
      bench_fail($sformatf("end of run: %0d expected outputs and %0d allocations never seen", model.outstanding(), model.unbound.size()));
      model.report_open(8);
    end
    $display("run %s: %0d cycles, %0d messages in, %0d messages out, %0d reads, %0d writes, %0d fills",
             bench_run, bus.cycle, bus.tx_bodies, model.msgs_matched, bus.reads_seen, bus.writes_seen, bus.fills_seen);
    if (bench_failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d failures in run %s", bench_failures, bench_run);
    $finish;
  endtask

  // COMMON PROGRAMS
  // Operand use of each program, a0 to a3, is noted at its entry point.
  localparam int E_HELLO = 'h010;             // sends thread ID and tag a0
  localparam int E_ECHO = 'h020;              // s0 += a0, event word a1, a2 != 0 terminates, high word a3
  localparam int E_FRESH = 'h040;             // sends x0 to x15 with event word a1, then fills them from a0
  localparam int E_DUMP = 'h080;              // sends x0 to x15 with event word a1 and high word a2
  localparam int E_PARK = 'h0A0;
  localparam int E_COUNTER = 'h0B0;           // increments the word at a0, event word a1
  localparam int E_READ = 'h0D0;              // reads line a1, posts a3 to word a2
  localparam int E_CONT = 'h0F0;              // sends the line and s0
  localparam int E_LOOP = 'h100;              // a0 turns adding to s0, then E_COUNTER on word a1
  localparam int E_READTERM = 'h120;          // reads line a1, a0 turns, terminates
  localparam int E_ZERO = 'h140;              // zeroes 64 bytes at a1, event word a2
  localparam int E_HELLO_TERM = 'h160;        // E_HELLO that terminates

  task place_hello();
    for (int variant = 0; variant < 2; variant++) begin
      org(variant == 0 ? E_HELLO : E_HELLO_TERM);
      put(rv_lw(T0, ZERO, win(OFF_THREAD_ID)));
      put(rv_sw(T0, ZERO, win(OFF_SEND_OP0)));
      put(rv_sw(A0, ZERO, win(OFF_SEND_OP0 + 4)));
      put(rv_sw(A1, ZERO, win(OFF_SEND_OP0 + 8)));
      put(rv_sw(A2, ZERO, win(OFF_SEND_OP0 + 12)));
      put_li(T1, lo_word(HELLO_ENTRY));
      put(rv_sw(T1, ZERO, win(OFF_SEND_LO)));
      put(rv_sw(A3, ZERO, win(OFF_SEND_HI)));
      put(rv_sw(ZERO, ZERO, win(variant == 0 ? OFF_YIELD : OFF_YIELD_TERM)));
    end
  endtask

  task place_echo();
    int branch;
    org(E_ECHO);
    put(rv_lw(T0, ZERO, win(OFF_THREAD_ID)));
    put(rv_add(S0, S0, A0));
    put(rv_addi(S1, S1, 1));
    put(rv_xor(T1, A0, A3));
    put(rv_sw(S0, ZERO, win(OFF_SEND_OP0)));
    put(rv_sw(S1, ZERO, win(OFF_SEND_OP0 + 4)));
    put(rv_sw(T0, ZERO, win(OFF_SEND_OP0 + 8)));
    put(rv_sw(T1, ZERO, win(OFF_SEND_OP0 + 12)));
    put(rv_sw(A1, ZERO, win(OFF_SEND_LO)));
    put(rv_sw(A3, ZERO, win(OFF_SEND_HI)));
    branch = here();
    put(rv_bne(A2, ZERO, 0));
    put(rv_sw(ZERO, ZERO, win(OFF_YIELD)));
    patch_branch(branch, rv_bne(A2, ZERO, 0));
    put(rv_sw(ZERO, ZERO, win(OFF_YIELD_TERM)));
  endtask

  task place_fresh();
    org(E_FRESH);
    put(rv_sw(A1, ZERO, win(OFF_SEND_LO)));
    for (int group = 0; group < 4; group++) begin
      for (int k = 0; k < 4; k++) begin
        int reg_index;
        reg_index = 4 * group + k;
        put(rv_sw(reg_index, ZERO, win(OFF_SEND_OP0 + 4 * k)));
      end
      put(rv_sw(ZERO, ZERO, win(OFF_SEND_HI)));
    end
    for (int r = 1; r < 16; r++) begin
      if (r < A0 || r > A3) put(rv_addi(r, A0, 16 * r + 1));
    end
    put(rv_sw(ZERO, ZERO, win(OFF_YIELD)));
  endtask

  task place_dump();
    org(E_DUMP);
    put(rv_sw(A1, ZERO, win(OFF_SEND_LO)));
    for (int group = 0; group < 4; group++) begin
      for (int k = 0; k < 4; k++) put(rv_sw(4 * group + k, ZERO, win(OFF_SEND_OP0 + 4 * k)));
      put(rv_sw(A2, ZERO, win(OFF_SEND_HI)));
    end
    put(rv_sw(ZERO, ZERO, win(OFF_YIELD)));
  endtask

  task place_park();
    org(E_PARK);
    put(rv_sw(ZERO, ZERO, win(OFF_YIELD)));
  endtask

  task place_counter();
    org(E_COUNTER);
    put(rv_lw(T1, A0, 0));
    put(rv_addi(T1, T1, 1));
    put(rv_sw(T1, A0, 0));
    put(rv_lw(T0, ZERO, win(OFF_THREAD_ID)));
    put(rv_sw(T1, ZERO, win(OFF_SEND_OP0)));
    put(rv_sw(T0, ZERO, win(OFF_SEND_OP0 + 4)));
    put(rv_sw(A2, ZERO, win(OFF_SEND_OP0 + 8)));
    put(rv_sw(A3, ZERO, win(OFF_SEND_OP0 + 12)));
    put(rv_sw(A1, ZERO, win(OFF_SEND_LO)));
    put(rv_sw(S0, ZERO, win(OFF_SEND_HI)));
    put(rv_sw(ZERO, ZERO, win(OFF_YIELD)));
  endtask

  task place_read();
    org(E_READ);
    put(rv_sw(A1, ZERO, win(OFF_MEM_ADDR)));
    put_li(T1, E_CONT);
    put(rv_sw(T1, ZERO, win(OFF_MEM_READ)));
    put(rv_sw(A2, ZERO, win(OFF_MEM_ADDR)));
    put(rv_sw(A3, ZERO, win(OFF_MEM_WRITE)));
    put(rv_sw(ZERO, ZERO, win(OFF_YIELD)));
    org(E_CONT);
    put(rv_lw(T0, ZERO, win(OFF_THREAD_ID)));
    put(rv_sw(A0, ZERO, win(OFF_SEND_OP0)));
    put(rv_sw(A1, ZERO, win(OFF_SEND_OP0 + 4)));
    put(rv_sw(A2, ZERO, win(OFF_SEND_OP0 + 8)));
    put(rv_sw(A3, ZERO, win(OFF_SEND_OP0 + 12)));
    put_li(T1, lo_word(REPLY_ENTRY));
    put(rv_add(T1, T1, T0));
    put(rv_sw(T1, ZERO, win(OFF_SEND_LO)));
    put(rv_sw(S0, ZERO, win(OFF_SEND_HI)));
    put(rv_sw(ZERO, ZERO, win(OFF_YIELD)));
  endtask

  task place_loop();
    int top;
    org(E_LOOP);
    top = here();
    put(rv_addi(S0, S0, 3));
    put(rv_addi(A0, A0, -1));
    put(rv_bne(A0, ZERO, (top - here()) * 4));
    put(rv_lw(T1, A1, 0));
    put(rv_addi(T1, T1, 1));
    put(rv_sw(T1, A1, 0));
    put(rv_lw(T0, ZERO, win(OFF_THREAD_ID)));
    put(rv_sw(T1, ZERO, win(OFF_SEND_OP0)));
    put(rv_sw(T0, ZERO, win(OFF_SEND_OP0 + 4)));
    put(rv_sw(S0, ZERO, win(OFF_SEND_OP0 + 8)));
    put(rv_sw(A2, ZERO, win(OFF_SEND_OP0 + 12)));
    put(rv_sw(A3, ZERO, win(OFF_SEND_LO)));
    put(rv_sw(S0, ZERO, win(OFF_SEND_HI)));
    put(rv_sw(ZERO, ZERO, win(OFF_YIELD)));
  endtask

  task place_readterm();
    int top;
    org(E_READTERM);
    put(rv_sw(A1, ZERO, win(OFF_MEM_ADDR)));
    put_li(T1, E_CONT);
    put(rv_sw(T1, ZERO, win(OFF_MEM_READ)));
    top = here();
    put(rv_addi(A0, A0, -1));
    put(rv_bne(A0, ZERO, (top - here()) * 4));
    put(rv_lw(T0, ZERO, win(OFF_THREAD_ID)));
    put(rv_sw(T0, ZERO, win(OFF_SEND_OP0)));
    put(rv_sw(A1, ZERO, win(OFF_SEND_OP0 + 4)));
    put(rv_sw(A2, ZERO, win(OFF_SEND_OP0 + 8)));
    put(rv_sw(A3, ZERO, win(OFF_SEND_OP0 + 12)));
    put(rv_sw(A3, ZERO, win(OFF_SEND_LO)));
    put(rv_sw(A2, ZERO, win(OFF_SEND_HI)));
    put(rv_sw(ZERO, ZERO, win(OFF_YIELD_TERM)));
  endtask

  task place_common();
    place_hello();
    place_echo();
    place_fresh();
    place_dump();
    place_park();
    place_counter();
    place_read();
    place_loop();
    place_readterm();
    place_zero();
  endtask

  // Allocates a thread at a quiet point, where the model can name its ID in advance.
  task alloc_known(int entry, output int tid, input logic [31:0] op1 = 0,
                   input logic [31:0] op2 = 0, input logic [31:0] op3 = 0);
    int tag;
    int expected;
    tag = new_tag();
    expected = model.lowest_free();
    send_alloc(entry, tag, op1, op2, op3);
    while (model.tid_of_tag(tag) < 0) begin
      @(posedge bus.clk);
    end
    tid = model.tid_of_tag(tag);
    check(tid == expected, $sformatf("allocation got thread %0d, the lowest free is %0d", tid, expected));
  endtask

  // 64 bytes of scratchpad for each thread
  function logic [31:0] thread_area(int tid);
    return 32'h1000 + 64 * tid;
  endfunction


  task place_zero();
    org(E_ZERO);
    for (int k = 0; k < 16; k++) put(rv_sw(ZERO, A1, 4 * k));
    put(rv_lw(T0, ZERO, win(OFF_THREAD_ID)));
    put(rv_sw(T0, ZERO, win(OFF_SEND_OP0)));
    put(rv_sw(A1, ZERO, win(OFF_SEND_OP0 + 4)));
    put(rv_sw(A2, ZERO, win(OFF_SEND_LO)));
    put(rv_sw(ZERO, ZERO, win(OFF_SEND_HI)));
    put(rv_sw(ZERO, ZERO, win(OFF_YIELD)));
  endtask

  // TEST: EVENTS
  localparam int E_ALU = 'h200;
  localparam int E_TILE = 'h2C0;

  task place_alu();
    int mark;
    org(E_ALU);
    put(rv_lw(T0, ZERO, win(OFF_THREAD_ID)));
    put(rv_slli(SP, T0, 6));
    put(rv_addi(SP, SP, 'h400));
    put_li(S1, lo_word(REPLY_ENTRY));
    put(rv_sw(S1, ZERO, win(OFF_SEND_LO)));

    // register and immediate arithmetic
    put(rv_add(T1, A0, A1));
    put(rv_sub(T2, A0, A1));
    put(rv_xor(S0, A0, A1));
    put(rv_or(A4, A0, A1));
    put(rv_sw(T1, ZERO, win(OFF_SEND_OP0)));
    put(rv_sw(T2, ZERO, win(OFF_SEND_OP0 + 4)));
    put(rv_sw(S0, ZERO, win(OFF_SEND_OP0 + 8)));
    put(rv_sw(A4, ZERO, win(OFF_SEND_OP0 + 12)));
    put(rv_sw(T0, ZERO, win(OFF_SEND_HI)));
    put(rv_and(T1, A0, A1));
    put(rv_sll(T2, A0, A1));
    put(rv_srl(S0, A0, A1));
    put(rv_sra(A4, A0, A1));
    put(rv_sw(T1, ZERO, win(OFF_SEND_OP0)));
    put(rv_sw(T2, ZERO, win(OFF_SEND_OP0 + 4)));
    put(rv_sw(S0, ZERO, win(OFF_SEND_OP0 + 8)));
    put(rv_sw(A4, ZERO, win(OFF_SEND_OP0 + 12)));
    put(rv_sw(T0, ZERO, win(OFF_SEND_HI)));
    put(rv_slt(T1, A0, A1));
    put(rv_sltu(T2, A0, A1));
    put(rv_addi(S0, A0, -1234));
    put(rv_slti(A4, A0, 77));
    put(rv_sw(T1, ZERO, win(OFF_SEND_OP0)));
    put(rv_sw(T2, ZERO, win(OFF_SEND_OP0 + 4)));
    put(rv_sw(S0, ZERO, win(OFF_SEND_OP0 + 8)));
    put(rv_sw(A4, ZERO, win(OFF_SEND_OP0 + 12)));
    put(rv_sw(T0, ZERO, win(OFF_SEND_HI)));
    put(rv_sltiu(T1, A0, -5));
    put(rv_xori(T2, A1, 'h5A5));
    put(rv_ori(S0, A2, -256));
    put(rv_andi(A4, A3, 'h3F0));
    put(rv_sw(T1, ZERO, win(OFF_SEND_OP0)));
    put(rv_sw(T2, ZERO, win(OFF_SEND_OP0 + 4)));
    put(rv_sw(S0, ZERO, win(OFF_SEND_OP0 + 8)));
    put(rv_sw(A4, ZERO, win(OFF_SEND_OP0 + 12)));
    put(rv_sw(T0, ZERO, win(OFF_SEND_HI)));
    put(rv_slli(T1, A0, 7));
    put(rv_srli(T2, A1, 13));
    put(rv_srai(S0, A1, 29));
    put(rv_lui(A4, 'hABCDE));
    put(rv_sw(T1, ZERO, win(OFF_SEND_OP0)));
    put(rv_sw(T2, ZERO, win(OFF_SEND_OP0 + 4)));
    put(rv_sw(S0, ZERO, win(OFF_SEND_OP0 + 8)));
    put(rv_sw(A4, ZERO, win(OFF_SEND_OP0 + 12)));
    put(rv_sw(T0, ZERO, win(OFF_SEND_HI)));

    // jumps
    put(rv_auipc(T1, 'h12));
    put(rv_jal(T2, 8));
    put(rv_addi(S0, ZERO, 1));
    put(rv_addi(S0, ZERO, 2));
    put(rv_auipc(RA, 0));
    put(rv_jalr(A4, RA, 12));
    put(rv_addi(S0, S0, 100));
    put(rv_addi(S0, S0, 200));
    put(rv_sw(T1, ZERO, win(OFF_SEND_OP0)));
    put(rv_sw(T2, ZERO, win(OFF_SEND_OP0 + 4)));
    put(rv_sw(S0, ZERO, win(OFF_SEND_OP0 + 8)));
    put(rv_sw(A4, ZERO, win(OFF_SEND_OP0 + 12)));
    put(rv_sw(T0, ZERO, win(OFF_SEND_HI)));

    // branches, one bit of t1 for each that falls through
    put(rv_addi(T1, ZERO, 0));
    put(rv_beq(A0, A1, 8));
    put(rv_ori(T1, T1, 1));
    put(rv_bne(A0, A1, 8));
    put(rv_ori(T1, T1, 2));
    put(rv_blt(A0, A1, 8));
    put(rv_ori(T1, T1, 4));
    put(rv_bge(A0, A1, 8));
    put(rv_ori(T1, T1, 8));
    put(rv_bltu(A0, A1, 8));
    put(rv_ori(T1, T1, 16));
    put(rv_bgeu(A0, A1, 8));
    put(rv_ori(T1, T1, 32));
    put(rv_beq(A2, A2, 8));
    put(rv_ori(T1, T1, 64));
    put(rv_bge(A3, A3, 8));
    put(rv_ori(T1, T1, 128));
    put(rv_blt(A2, A3, 8));
    put(rv_ori(T1, T1, 256));
    put(rv_bltu(A3, A2, 8));
    put(rv_ori(T1, T1, 512));
    mark = here();
    put(rv_jal(ZERO, 0));
    put(rv_ori(T1, T1, 1024));
    patch_branch(mark, rv_jal(ZERO, 0));
    put(rv_sw(T1, ZERO, win(OFF_SEND_OP0)));
    put(rv_sw(A0, ZERO, win(OFF_SEND_OP0 + 4)));
    put(rv_sw(A1, ZERO, win(OFF_SEND_OP0 + 8)));
    put(rv_sw(A2, ZERO, win(OFF_SEND_OP0 + 12)));
    put(rv_sw(T0, ZERO, win(OFF_SEND_HI)));

    // scratchpad, both banks, every width
    put(rv_sw(A0, SP, 0));
    put(rv_sh(A1, SP, 4));
    put(rv_sb(A2, SP, 6));
    put(rv_sb(A3, SP, 7));
    put(rv_sw(A1, SP, 16));
    put(rv_sw(A3, SP, 20));
    put(rv_lw(T1, SP, 4));
    put(rv_lh(T2, SP, 6));
    put(rv_lhu(S0, SP, 6));
    put(rv_lb(A4, SP, 7));
    put(rv_sw(T1, ZERO, win(OFF_SEND_OP0)));
    put(rv_sw(T2, ZERO, win(OFF_SEND_OP0 + 4)));
    put(rv_sw(S0, ZERO, win(OFF_SEND_OP0 + 8)));
    put(rv_sw(A4, ZERO, win(OFF_SEND_OP0 + 12)));
    put(rv_sw(T0, ZERO, win(OFF_SEND_HI)));
    put(rv_lbu(T1, SP, 7));
    put(rv_lw(T2, SP, 16));
    put(rv_lb(S0, SP, 1));
    put(rv_lhu(A4, SP, 2));
    put(rv_sw(T1, ZERO, win(OFF_SEND_OP0)));
    put(rv_sw(T2, ZERO, win(OFF_SEND_OP0 + 4)));
    put(rv_sw(S0, ZERO, win(OFF_SEND_OP0 + 8)));
    put(rv_sw(A4, ZERO, win(OFF_SEND_OP0 + 12)));
    put(rv_sw(T0, ZERO, win(OFF_SEND_HI)));

    // ignored address bits and window loads
    put(rv_lw(T1, SP, 23));
    put(rv_lh(T2, SP, 5));
    put(rv_lui(S0, 'h10));
    put(rv_add(S0, S0, SP));
    put(rv_lw(S0, S0, 0));
    put(rv_lw(A4, ZERO, win(OFF_TILE_ID)));
    put(rv_sw(T1, ZERO, win(OFF_SEND_OP0)));
    put(rv_sw(T2, ZERO, win(OFF_SEND_OP0 + 4)));
    put(rv_sw(S0, ZERO, win(OFF_SEND_OP0 + 8)));
    put(rv_sw(A4, ZERO, win(OFF_SEND_OP0 + 12)));
    put(rv_sw(T0, ZERO, win(OFF_SEND_HI)));
    put(rv_lw(T1, ZERO, win('h048)));
    put(rv_lw(T2, ZERO, win(OFF_SEND_OP0)));

    // no-operations, the ignored register bit and x0
    put(rv_addi(S0, ZERO, 55));
    put(rv_fence());
    put(rv_ecall());
    put(rv_ebreak());
    put(rv_csrrw(S0, 'h300, A0));
    put(encode_i(5, 16 + A0, 0, 16 + A4, 7'b0010011));
    put(rv_addi(ZERO, A0, 9));
    put(rv_sw(T1, ZERO, win(OFF_SEND_OP0)));
    put(rv_sw(T2, ZERO, win(OFF_SEND_OP0 + 4)));
    put(rv_sw(S0, ZERO, win(OFF_SEND_OP0 + 8)));
    put(rv_sw(A4, ZERO, win(OFF_SEND_OP0 + 12)));
    put(rv_sw(ZERO, ZERO, win(OFF_SEND_HI)));
    put(rv_sw(ZERO, ZERO, win(OFF_YIELD)));
  endtask

  task place_tile_reader();
    org(E_TILE);
    put(rv_lw(T0, ZERO, win(OFF_TILE_ID)));
    put(rv_lw(T1, ZERO, win(OFF_THREAD_ID)));
    put(rv_sw(T0, ZERO, win(OFF_SEND_OP0)));
    put(rv_sw(T1, ZERO, win(OFF_SEND_OP0 + 4)));
    put(rv_sw(A0, ZERO, win(OFF_SEND_OP0 + 8)));
    put(rv_sw(A1, ZERO, win(OFF_SEND_OP0 + 12)));
    put(rv_sw(A1, ZERO, win(OFF_SEND_LO)));
    put(rv_sw(T0, ZERO, win(OFF_SEND_HI)));
    put(rv_sw(A1, ZERO, win(OFF_MEM_ADDR)));
    put(rv_sw(A2, ZERO, win(OFF_MEM_READ)));
    put(rv_sw(ZERO, ZERO, win(OFF_YIELD)));
  endtask

  task test_events();
    int tids[8];
    int spare;
    int reused;
    tx_packet_t packet;

    place_common();
    place_alu();
    place_tile_reader();
    configure(9'h0A5);

    // allocation, fresh registers, R4 back-to-back allocations
    for (int i = 0; i < 4; i++) begin
      int tag;
      tag = new_tag();
      send_alloc(E_FRESH, tag, lo_word(REPLY_ENTRY, 8'(i)), 32'h0, 32'h0);
    end
    wait_quiet("allocations");
    for (int i = 0; i < 4; i++) begin
      tids[i] = model.tid_of_tag(32'h7A00_0000 + i + 1);
      check(tids[i] == i, $sformatf("R4: allocation %0d of a fresh tile got thread %0d", i, tids[i]));
    end

    // events to live threads, operands, state kept across activations
    for (int round = 0; round < 4; round++) begin
      for (int i = 0; i < 4; i++) send_event(tids[i], E_ECHO, $urandom(), lo_word(REPLY_ENTRY, 8'(round)), 0, $urandom());
    end
    wait_quiet("echo rounds");
    for (int i = 0; i < 4; i++) send_event(tids[i], E_DUMP, $urandom(), lo_word(REPLY_ENTRY), 32'h5EED_0000 + i, 0);
    wait_quiet("register dump");

    // a message of class 1 from the tile
    send_event(tids[2], E_ECHO, 32'h11, lo_word(REPLY_ENTRY, 8'hFF), 0, 32'h0000_0003);
    wait_quiet("class 1 message");

    // instruction coverage with random operands
    for (int i = 0; i < 6; i++) begin
      logic [31:0] first;
      logic [31:0] second;
      first = $urandom();
      second = (i == 1) ? first : (i == 2) ? 32'd3 : $urandom();
      send_event(tids[i % 4], E_ALU, first, second, $urandom(), $urandom());
    end
    wait_quiet("instruction mix");

    // THREAD_ID and TILE_ID loads, continuation word with TILE_ID
    send_event(tids[3], E_TILE, 32'h33, DATA_BASE + 32'h340, E_CONT, 0);
    wait_quiet("TILE_ID load");

    // MEM_READ data with bits 31:14 set: the continuation word takes data[13:0] as its entry
    // point, and its bits 15:14 and 63:41 go out as zero (interface, Memory packets)
    send_event(tids[3], E_TILE, 32'h34, DATA_BASE + 32'h380, {18'h3FFFF, 14'(E_CONT)}, 0);
    wait_quiet("continuation entry from the low 14 bits");

    // yield and terminate, then events to the dead ID are dropped
    check_counters("before terminations");
    send_event(tids[1], E_ECHO, 32'h1, lo_word(REPLY_ENTRY), 32'h1, 32'h0);
    wait_quiet("terminate");
    send_event(tids[1], E_ECHO, 32'h2, lo_word(REPLY_ENTRY), 32'h0, 32'h0);
    send_event(100, E_ECHO, 32'h3, lo_word(REPLY_ENTRY), 32'h0, 32'h0);
    wait_quiet("events to free threads");
    check_counters("after events to free threads");

    // the freed ID comes back fresh
    alloc_known(E_FRESH, reused, lo_word(REPLY_ENTRY, 8'h44));
    check(reused == tids[1], $sformatf("reallocation got thread %0d instead of the freed %0d", reused, tids[1]));
    wait_quiet("reallocation");

    // malformed packets: bad thread, allocation in class 0, body without head, head replaced
    send_packet(1'b0, event_word(E_ECHO, 'h85), 1, 2, 3, 4);
    send_packet(1'b0, event_word(E_ECHO, 'hFE), 1, 2, 3, 4);
    send_packet(1'b0, event_word(E_ECHO, 'hFF), 1, 2, 3, 4);
    wait_quiet("bad thread and class");
    check_counters("after bad thread and class");
    packet.klass = 1'b0;
    packet.head = '0;
    packet.body = {32'd4, 32'd3, 32'd2, 32'd1};
    packet.with_head = 1'b0;
    packet.with_body = 1'b1;
    packet.gap = 0;
    bus.tx_queue[0].push_back(packet);
    packet.head = {64'b0, event_word(E_ECHO, tids[0])};
    packet.with_head = 1'b1;
    packet.with_body = 1'b0;
    bus.tx_queue[0].push_back(packet);
    send_event(tids[2], E_ECHO, 32'h77, lo_word(REPLY_ENTRY, 8'h77), 0, 32'h7);
    wait_quiet("frame errors");
    check_counters("after frame errors");

    // flags clear one at a time
    axi_write(12'h020, 32'h1 << ERR_BAD_FRAME);
    model.err_flags[ERR_BAD_FRAME] = 1'b0;
    axi_expect(12'h020, {26'b0, model.err_flags}, "ERR_FLAGS after clearing BAD_FRAME");
    clear_flags();
    axi_expect(12'h020, 32'h0, "ERR_FLAGS after clearing all");

    // a busy stretch of mixed threads, with msg_out credits returned late
    for (int i = 0; i < 3; i++) begin
      alloc_known(E_ZERO, spare, thread_area(model.lowest_free()), lo_word(REPLY_ENTRY));
      wait_quiet("zero area");
      tids[4 + i] = spare;
    end
    bus.rx_delay = 25;
    for (int round = 0; round < 6; round++) begin
      for (int i = 0; i < 7; i++) begin
        if (i == 1) continue;
        if ((round + i) % 3 == 0) send_event(tids[i], E_ALU, $urandom(), $urandom(), $urandom(), $urandom());
        else send_event(tids[i], E_ECHO, $urandom(), lo_word(REPLY_ENTRY, 8'(round)), 0, $urandom());
      end
    end
    wait_quiet("mixed stretch");
    bus.rx_delay = 0;
    check_counters("end of events");
  endtask

  // TEST: MEMORY
  localparam int E_READ2 = 'h300;
  localparam int E_RW = 'h320;
  localparam int E_BASE = 'h340;
  localparam int E_BASE_CONT = 'h380;
  localparam int E_FAR = 'h1200;

  task place_memory_programs();
    int top;
    // two reads in one activation, the second is dropped
    org(E_READ2);
    put(rv_sw(A1, ZERO, win(OFF_MEM_ADDR)));
    put_li(T1, E_CONT);
    put(rv_sw(T1, ZERO, win(OFF_MEM_READ)));
    put(rv_sw(A2, ZERO, win(OFF_MEM_ADDR)));
    put(rv_sw(T1, ZERO, win(OFF_MEM_READ)));
    put(rv_sw(ZERO, ZERO, win(OFF_YIELD)));

    // write then read of the same line, order must hold on mem_req
    org(E_RW);
    put(rv_sw(A1, ZERO, win(OFF_MEM_ADDR)));
    put(rv_sw(A3, ZERO, win(OFF_MEM_WRITE)));
    put(rv_addi(T2, A1, 4));
    put(rv_sw(T2, ZERO, win(OFF_MEM_ADDR)));
    put(rv_sw(A2, ZERO, win(OFF_MEM_WRITE)));
    put_li(T1, E_CONT);
    put(rv_sw(T1, ZERO, win(OFF_MEM_READ)));
    put(rv_sw(A0, ZERO, win(OFF_MEM_WRITE)));
    put(rv_sw(ZERO, ZERO, win(OFF_YIELD)));

    // R6: window stores through a base register, younger instructions squashed
    org(E_BASE);
    put(rv_addi(A5, ZERO, -2048));
    put(rv_lw(T0, A5, OFF_THREAD_ID));
    put(rv_sw(T0, A5, OFF_SEND_OP0));
    put(rv_sw(A0, A5, OFF_SEND_OP0 + 4));
    put(rv_sw(S0, A5, OFF_SEND_OP0 + 8));
    put(rv_sw(S1, A5, OFF_SEND_OP0 + 12));
    put(rv_sw(A3, A5, OFF_SEND_LO));
    put(rv_sw(A2, A5, OFF_SEND_HI));
    put(rv_addi(S0, S0, 1));
    put(rv_sw(A1, A5, OFF_MEM_ADDR));
    put_li(T1, E_BASE_CONT);
    put(rv_sw(T1, A5, OFF_MEM_READ));
    put(rv_addi(S1, S1, 1));
    put(rv_sw(A2, A5, OFF_MEM_WRITE));
    put(rv_sw(ZERO, A5, OFF_YIELD));
    put(rv_addi(S0, S0, 100));
    put(rv_sw(T0, ZERO, win(OFF_SEND_HI)));
    put(rv_sw(ZERO, ZERO, win(OFF_YIELD)));
    org(E_BASE_CONT);
    put(rv_addi(A4, ZERO, -2048));
    put(rv_sw(A0, A4, OFF_SEND_OP0));
    put(rv_sw(A1, A4, OFF_SEND_OP0 + 4));
    put(rv_sw(S0, A4, OFF_SEND_OP0 + 8));
    put(rv_sw(S1, A4, OFF_SEND_OP0 + 12));
    put_li(T1, lo_word(REPLY_ENTRY, 8'h66));
    put(rv_sw(T1, A4, OFF_SEND_LO));
    put(rv_sw(A3, A4, OFF_SEND_HI));
    put(rv_addi(S1, S1, 10));
    put(rv_sw(ZERO, A4, OFF_YIELD));
    put(rv_addi(S1, S1, 1000));
    put(rv_sw(T0, ZERO, win(OFF_SEND_HI)));
    put(rv_sw(ZERO, ZERO, win(OFF_YIELD)));

    // code far from the others: lines spread over several cache indexes and tags
    for (int block = 0; block < 6; block++) begin
      org(E_FAR + block * 'h123);
      put(rv_addi(S0, S0, block + 1));
      put(rv_xori(S1, S0, 'h0F0));
      if (block < 5) begin
        top = here();
        put(rv_jal(ZERO, 0));
        model.code[top] = rv_jal(ZERO, ((E_FAR + (block + 1) * 'h123) - top) * 4);
      end
    end
    put(rv_sw(S0, ZERO, win(OFF_SEND_OP0)));
    put(rv_sw(S1, ZERO, win(OFF_SEND_OP0 + 4)));
    put(rv_sw(A0, ZERO, win(OFF_SEND_OP0 + 8)));
    put(rv_sw(A1, ZERO, win(OFF_SEND_OP0 + 12)));
    put(rv_sw(A1, ZERO, win(OFF_SEND_LO)));
    put(rv_sw(A0, ZERO, win(OFF_SEND_HI)));
    put(rv_sw(ZERO, ZERO, win(OFF_YIELD)));
  endtask

  task test_memory();
    int tids[8];
    response_t orphan;
    place_common();
    place_memory_programs();
    configure(9'h013);
    for (int i = 0; i < 8; i++) alloc_known(E_PARK, tids[i]);
    wait_quiet("allocations");

    // reads with continuations and posted writes, in order
    for (int i = 0; i < 8; i++)
      send_event(tids[i], E_READ, i, DATA_BASE + 32'h100 * i + 4 * i, DATA_BASE + 32'h8000 + 4 * i, 32'hC0DE_0000 + i);
    wait_quiet("reads in order");

    // responses delayed and reordered, fills delayed with them
    bus.rsp_delay_min = 20;
    bus.rsp_delay_max = 300;
    bus.rsp_reorder = 1'b1;
    for (int round = 0; round < 3; round++) begin
      for (int i = 0; i < 8; i++)
        send_event(tids[i], (round == 1 && i % 2 == 0) ? E_FAR : E_READ, $urandom(),
                   DATA_BASE + 32'h1000 * round + 32'h40 * i, DATA_BASE + 32'h9000 + 32'h20 * i + 4 * round, $urandom());
      wait_quiet("delayed responses", 20000);
    end

    // write then read of one line
    for (int i = 0; i < 4; i++)
      send_event(tids[i], E_RW, 32'hAAAA_0000 + i, DATA_BASE + 32'h4000 + 32'h10 * i, 32'hBBBB_0000 + i, 32'hCCCC_0000 + i);
    wait_quiet("write then read");

    // R2: a second read in one activation is dropped and flagged
    bus.rsp_delay_min = 2;
    bus.rsp_delay_max = 8;
    bus.rsp_reorder = 1'b0;
    send_event(tids[5], E_READ2, 0, DATA_BASE + 32'h5000, DATA_BASE + 32'h5010, 0);
    wait_quiet("second read");
    check(model.err_flags[ERR_SECOND_READ], "model did not see the second read");
    check_counters("after the second read");

    // R6: yield, send, read and write through a base register, one event at a time because the
    // continuation and the next event of the thread both change s1
    for (int i = 0; i < 3; i++) begin
      send_event(tids[6], E_BASE, 32'h100 + i, DATA_BASE + 32'h6000 + 32'h10 * i, 32'hB0B0_0000 + i,
                 lo_word(REPLY_ENTRY, 8'h06));
      wait_quiet("window stores through a base register");
    end
    send_event(tids[7], E_BASE, 32'h200, DATA_BASE + 32'h6100, 32'hB1B1_0000, lo_word(REPLY_ENTRY, 8'h07));
    send_event(tids[6], E_BASE, 32'h300, DATA_BASE + 32'h6200, 32'hB2B2_0000, lo_word(REPLY_ENTRY, 8'h06));
    wait_quiet("window stores on two threads");

    // gateway credits returned late
    bus.gateway_delay = 30;
    for (int i = 0; i < 8; i++)
      send_event(tids[i], E_READ, i, DATA_BASE + 32'h7000 + 32'h10 * i, DATA_BASE + 32'h7800 + 4 * i, $urandom());
    wait_quiet("late gateway credits");
    bus.gateway_delay = 0;

    // R7: framing on mem_rsp. A body without a head follows a complete read response and must be
    // dropped with BAD_FRAME, not joined to the old head. A lone head is then replaced by the next.
    orphan.head = '0;
    orphan.body = {32'h0B0D_0003, 32'h0B0D_0002, 32'h0B0D_0001, 32'h0B0D_0000};
    orphan.ready = 0;
    orphan.epoch = model.epoch;
    orphan.thread = -1;
    orphan.head_only = 1'b0;
    orphan.body_only = 1'b1;
    bus.rsp_queue.push_back(orphan);
    wait_quiet("body without a head on mem_rsp");
    check(model.err_flags[ERR_BAD_FRAME], "model did not see the body without a head");
    check_counters("after a body without a head on mem_rsp");
    orphan.head = '0;
    orphan.head[31:0] = DATA_BASE + 32'h7F00;
    orphan.head[33:32] = KIND_READ;
    orphan.head[37:34] = bus.gen_now;
    orphan.head[MH_EVENT_LSB +: 64] = event_word(E_CONT, tids[0]);
    orphan.body_only = 1'b0;
    orphan.head_only = 1'b1;
    bus.rsp_queue.push_back(orphan);
    wait_cycles(20);
    send_event(tids[1], E_READ, 1, DATA_BASE + 32'h7F40, DATA_BASE + 32'h7F80, 32'h0B0D_0010);
    wait_quiet("head replaced on mem_rsp");
    check_counters("end of memory");

    // class 0 traffic beside class 1 messages that hold no credit
    place_hold_programs();
    held_class_one(0, 1'b0, 1'b0);
    held_class_one(1, 1'b1, 1'b0);
    held_class_one(2, 1'b0, 1'b1);
    held_class_one(3, 1'b1, 1'b1);
    class_zero_passes();
    held_lane_slot();
    held_lane_slot_same_thread();
  endtask

  // HELD CLASS 1 CREDITS
  localparam int E_HOLD_SEND = 'h400;         // three class 1 messages, operand a0
  localparam int E_HOLD_SEND4 = 'h410;        // four class 1 messages, operand a0
  localparam int E_HOLD_WRITE = 'h420;        // writes a0 to HOLD_ADDRESS, class 0 message with high word a1
  localparam int E_SPIN = 'h430;              // a0 turns, event word a3
  localparam int E_HOLD_MIXED = 'h440;        // E_HOLD_SEND, then a class 0 message with high word a1
  localparam int E_HOLD_LOOP4 = 'h450;        // HOLD_LOOP_TURNS turns, then E_HOLD_SEND4's messages, operand a0
  localparam logic [31:0] HOLD_ADDRESS = 32'h4000_0040;
  localparam logic [31:0] HOLD_LO_CLASS1 = 32'hFF00_3000;
  localparam logic [31:0] HOLD_LO_CLASS0 = 32'h0000_3000;
  localparam int HOLD_CYCLES = 2000;
  localparam int HOLD_BOUND = 50;
  localparam int SPIN_TURNS = 250;
  localparam int HOLD_LOOP_TURNS = 150;
  localparam int LONG_SPIN_TURNS = 400;
  localparam int SHORT_SPIN_TURNS = 100;

  task place_hold_programs();
    int top;
    for (int variant = 0; variant < 2; variant++) begin
      org(variant == 0 ? E_HOLD_SEND : E_HOLD_SEND4);
      put(rv_sw(A0, ZERO, win(OFF_SEND_OP0)));
      put_li(T0, HOLD_LO_CLASS1);
      put(rv_sw(T0, ZERO, win(OFF_SEND_LO)));
      for (int k = 1; k <= 3 + variant; k++) begin
        put(rv_addi(T1, ZERO, k));
        put(rv_sw(T1, ZERO, win(OFF_SEND_HI)));
      end
      put(rv_sw(ZERO, ZERO, win(OFF_YIELD)));
    end

    org(E_HOLD_MIXED);
    put(rv_sw(A0, ZERO, win(OFF_SEND_OP0)));
    put_li(T0, HOLD_LO_CLASS1);
    put(rv_sw(T0, ZERO, win(OFF_SEND_LO)));
    for (int k = 1; k <= 3; k++) begin
      put(rv_addi(T1, ZERO, k));
      put(rv_sw(T1, ZERO, win(OFF_SEND_HI)));
    end
    put_li(T0, HOLD_LO_CLASS0);
    put(rv_sw(T0, ZERO, win(OFF_SEND_LO)));
    put(rv_sw(A1, ZERO, win(OFF_SEND_HI)));
    put(rv_sw(ZERO, ZERO, win(OFF_YIELD)));

    org(E_HOLD_WRITE);
    put_li(T0, HOLD_ADDRESS);
    put(rv_sw(T0, ZERO, win(OFF_MEM_ADDR)));
    put(rv_sw(A0, ZERO, win(OFF_MEM_WRITE)));
    put_li(T1, HOLD_LO_CLASS0);
    put(rv_sw(T1, ZERO, win(OFF_SEND_LO)));
    put(rv_sw(A1, ZERO, win(OFF_SEND_HI)));
    put(rv_sw(ZERO, ZERO, win(OFF_YIELD)));

    org(E_HOLD_LOOP4);
    put_li(T2, HOLD_LOOP_TURNS);
    top = here();
    put(rv_addi(T2, T2, -1));
    put(rv_bne(T2, ZERO, (top - here()) * 4));
    put(rv_sw(A0, ZERO, win(OFF_SEND_OP0)));
    put_li(T0, HOLD_LO_CLASS1);
    put(rv_sw(T0, ZERO, win(OFF_SEND_LO)));
    for (int k = 1; k <= 4; k++) begin
      put(rv_addi(T1, ZERO, k));
      put(rv_sw(T1, ZERO, win(OFF_SEND_HI)));
    end
    put(rv_sw(ZERO, ZERO, win(OFF_YIELD)));

    org(E_SPIN);
    top = here();
    put(rv_addi(S0, S0, 1));
    put(rv_addi(A0, A0, -1));
    put(rv_bne(A0, ZERO, (top - here()) * 4));
    put(rv_sw(A3, ZERO, win(OFF_SEND_LO)));
    put(rv_sw(S0, ZERO, win(OFF_SEND_HI)));
    put(rv_sw(ZERO, ZERO, win(OFF_YIELD)));
  endtask

  // Head edge of the first message from msg_log[from] whose event word matches, -1 if none
  function longint message_edge(int from, logic [63:0] word, logic [63:0] care = '1);
    for (int i = from; i < bus.msg_log.size(); i++) begin
      if (((bus.msg_log[i].head[63:0] ^ word) & care) == '0) return bus.msg_log[i].head_edge;
    end
    return -1;
  endfunction

  function longint write_edge(logic [31:0] address, logic [31:0] data);
    foreach (bus.mem_log[i]) begin
      if (bus.mem_log[i].head[33:32] == KIND_WRITE && bus.mem_log[i].head[31:0] == address &&
          bus.mem_log[i].body[31:0] == data) return bus.mem_log[i].head_edge;
    end
    return -1;
  endfunction

  function string leave_text(longint moved, longint due, longint limit);
    if (moved < 0) return $sformatf("had not left %0d cycles after", limit - due);
    return $sformatf("left %0d cycles after", moved - due);
  endfunction

  // Thread 0 runs on lane 0 and its class 1 messages use up the credits, which the router keeps
  // for HOLD_CYCLES. Its third message is taken from the lane, a fourth SEND_HI waits in the lane.
  // Thread 1's write and class 0 message must leave within HOLD_BOUND cycles of its event, or of
  // the end of thread 2's loop when that loop holds lane 1 and lane 0 is held.
  task held_class_one(int number, bit fourth, bit busy);
    int tid;
    int base;
    longint start;
    longint arrival;
    longint written;
    longint sent;
    longint spun;
    longint due;
    logic [31:0] data;
    logic [31:0] high;
    logic [31:0] spin_lo;
    string what;
    string reference;

    what = $sformatf("class 1 credits held, %0d SEND_HI on lane 0, lane 1 ", fourth ? 4 : 3);
    if (busy) what = {what, "looping"};
    else what = {what, "idle"};
    core_reset(1'b1);
    configure(9'h013);
    for (int t = 0; t < 3; t++) alloc_known(E_PARK, tid);
    wait_quiet("threads for held credits");

    // warm the cache
    send_event(0, E_HOLD_SEND, 32'hA000_0000);
    send_event(0, E_HOLD_SEND4, 32'hA000_0001);
    send_event(1, E_HOLD_WRITE, 32'hD000_0000 + number, 32'h0000_0100);
    send_event(2, E_SPIN, 2, 0, 0, lo_word(REPLY_ENTRY, 8'h02));
    wait_quiet("held credits warm-up");

    // thread 0 on lane 0, then thread 2's loop on lane 1 while lane 0 still runs
    base = bus.msg_log.size();
    bus.rx_hold[1] = 1'b1;
    send_event(0, fourth ? E_HOLD_SEND4 : E_HOLD_SEND, 32'hA0A0_0000 + number);
    while (tx_pending() > 0) @(posedge bus.clk);
    start = bus.tx_last_body_edge;
    spin_lo = lo_word(REPLY_ENTRY, 8'h12);
    if (busy) send_event(2, E_SPIN, SPIN_TURNS, 0, 0, spin_lo);

    // thread 1
    while (bus.cycle < start + 300) @(posedge bus.clk);
    data = 32'hD0D0_0000 + number;
    high = 32'h0000_0010 + number;
    send_event(1, E_HOLD_WRITE, data, high);
    while (tx_pending() > 0) @(posedge bus.clk);
    arrival = bus.tx_last_body_edge;
    while (bus.cycle < start + HOLD_CYCLES) @(posedge bus.clk);

    written = write_edge(HOLD_ADDRESS, data);
    sent = message_edge(base, {high, HOLD_LO_CLASS0});
    spun = busy ? message_edge(base, {32'h0, spin_lo}, 64'h0000_0000_FFFF_FFFF) : -1;
    $display("memory: %s: from thread 0's event, thread 1's event in at edge %0d, write from %0d, class 0 message from %0d, loop's message from %0d",
             what, arrival - start, written < 0 ? -1 : written - start, sent < 0 ? -1 : sent - start, spun < 0 ? -1 : spun - start);

    // A fourth SEND_HI holds lane 0, so thread 1 goes to the slot of lane 1 and runs after the loop.
    due = arrival;
    if (fourth && busy) begin
      check(spun >= 0, $sformatf("%s: the loop on lane 1 sent nothing before the class 1 credits came back", what));
      if (spun > due) due = spun;
    end
    if (fourth && busy) reference = "the loop's message";
    else reference = "its event";
    check(written >= 0 && written - due <= HOLD_BOUND,
          $sformatf("%s: thread 1's write %s %s, at most %0d allowed", what, leave_text(written, due, start + HOLD_CYCLES), reference, HOLD_BOUND));
    check(sent >= 0 && sent - due <= HOLD_BOUND,
          $sformatf("%s: thread 1's class 0 message %s %s, at most %0d allowed", what, leave_text(sent, due, start + HOLD_CYCLES), reference, HOLD_BOUND));

    // credits back: thread 0's class 1 messages leave in SEND_HI order
    bus.rx_hold[1] = 1'b0;
    wait_quiet({what, ", credits returned"});
    for (int k = 2; k <= 3 + int'(fourth); k++) begin
      longint earlier;
      longint later;
      earlier = message_edge(base, {32'(k - 1), HOLD_LO_CLASS1});
      later = message_edge(base, {32'(k), HOLD_LO_CLASS1});
      check(earlier >= 0 && later > earlier,
            $sformatf("%s: class 1 message %0d of thread 0 left at edge %0d, message %0d at edge %0d", what, k, later, k - 1, earlier));
    end
    check_counters(what);
  endtask

  // One activation leaves three class 1 messages without credits and then a class 0 message, which
  // must pass the last class 1 message.
  task class_zero_passes();
    int tid;
    int base;
    longint start;
    longint sent;
    string what;

    what = "class 0 message after class 1 messages without credits";
    core_reset(1'b1);
    configure(9'h013);
    alloc_known(E_PARK, tid);
    wait_quiet("thread for mixed classes");
    send_event(0, E_HOLD_MIXED, 32'hA000_0002, 32'h0000_0200);
    wait_quiet("mixed classes warm-up");

    base = bus.msg_log.size();
    bus.rx_hold[1] = 1'b1;
    send_event(0, E_HOLD_MIXED, 32'hA0A0_0010, 32'h0000_0020);
    while (tx_pending() > 0) @(posedge bus.clk);
    start = bus.tx_last_body_edge;
    wait_cycles(300);
    sent = message_edge(base, {32'h0000_0020, HOLD_LO_CLASS0});
    $display("memory: %s: class 0 message from edge %0d after the event", what, sent < 0 ? -1 : sent - start);
    check(sent >= 0 && sent - start <= HOLD_BOUND,
          $sformatf("%s: it %s the event, at most %0d allowed", what, leave_text(sent, start, bus.cycle), HOLD_BOUND));
    check(message_edge(base, {32'h3, HOLD_LO_CLASS1}) < 0, $sformatf("%s: the third class 1 message left without a credit", what));

    bus.rx_hold[1] = 1'b0;
    wait_quiet({what, ", credits returned"});
    check_counters(what);
  endtask

  // Thread 0 loops on lane 0 and thread 2 longer on lane 1, so thread 1's event goes to the slot of
  // lane 0 while both lanes run. Thread 0's class 1 messages then use up the credits and its fourth
  // SEND_HI holds lane 0. Thread 1's write and class 0 message must leave within HOLD_BOUND cycles
  // of the loop's message, once lane 1 is free, while the credits are still held.
  task held_lane_slot();
    int tid;
    int base;
    longint start;
    longint looped;
    longint arrival;
    longint deadline;
    longint spun;
    longint written;
    longint sent;
    longint due;
    longint slotted;
    longint held;
    bit was_held;
    logic [31:0] data;
    logic [31:0] high;
    string what;
    string probe;

    what = "event in the slot of a lane held by class 1 credits";
    core_reset(1'b1);
    configure(9'h013);
    for (int t = 0; t < 3; t++) alloc_known(E_PARK, tid);
    wait_quiet("threads for the held lane's slot");

    // warm the cache
    data = 32'hD0D0_0020;
    high = 32'h0000_0030;
    send_event(0, E_HOLD_LOOP4, 32'hA000_0003);
    send_event(1, E_HOLD_WRITE, 32'hD000_0020, 32'h0000_0300);
    send_event(2, E_SPIN, 2, 0, 0, HOLD_LO_CLASS0);
    wait_quiet("held lane's slot warm-up");

    // thread 0 on lane 0, thread 2 on lane 1, thread 1 to the slot of lane 0
    base = bus.msg_log.size();
    bus.rx_hold[1] = 1'b1;
    send_event(0, E_HOLD_LOOP4, 32'hA0A0_0020);
    while (tx_pending() > 0) @(posedge bus.clk);
    start = bus.tx_last_body_edge;
    while (bus.cycle < start + 20) @(posedge bus.clk);
    send_event(2, E_SPIN, LONG_SPIN_TURNS, 0, 0, HOLD_LO_CLASS0);
    while (tx_pending() > 0) @(posedge bus.clk);
    looped = bus.tx_last_body_edge;
    while (bus.cycle < start + 60) @(posedge bus.clk);
    send_event(1, E_HOLD_WRITE, data, high);
    while (tx_pending() > 0) @(posedge bus.clk);
    arrival = bus.tx_last_body_edge;

    // credits held past the loop's message
    slotted = -1;
    held = -1;
    was_held = 1'b0;
    spun = -1;
    deadline = start + 2 * HOLD_CYCLES;
    while (bus.cycle < deadline) begin
      @(posedge bus.clk);
      if (bus.slot_probe) begin
        if (slotted < 0 && bus.probe_slot_full[0] && bus.probe_slot_thread[0] == 1) slotted = bus.cycle;
        if (bus.probe_held[0] && !was_held) held = bus.cycle;
        was_held = bus.probe_held[0];
      end

      // The loop's message has the same event word as thread 1's, so it is told apart by its high word.
      for (int i = base; spun < 0 && i < bus.msg_log.size(); i++) begin
        if (bus.msg_log[i].head[31:0] == HOLD_LO_CLASS0 && bus.msg_log[i].head[63:32] != high) begin
          spun = bus.msg_log[i].head_edge;
          deadline = spun + 4 * HOLD_BOUND;
        end
      end
    end

    written = write_edge(HOLD_ADDRESS, data);
    sent = message_edge(base, {high, HOLD_LO_CLASS0});
    probe = "";
    if (bus.slot_probe)
      probe = $sformatf(", thread 1 in lane 0's slot from %0d, lane 0 held from %0d", slotted < 0 ? -1 : slotted - start, held < 0 ? -1 : held - start);
    $display("memory: %s: from thread 0's event, thread 2's event in at edge %0d, thread 1's at %0d, loop's message from %0d, write from %0d, class 0 message from %0d%s",
             what, looped - start, arrival - start, spun < 0 ? -1 : spun - start, written < 0 ? -1 : written - start,
             sent < 0 ? -1 : sent - start, probe);

    check(spun >= 0, $sformatf("%s: the loop on lane 1 sent nothing before the class 1 credits came back", what));
    check(message_edge(base, {32'h3, HOLD_LO_CLASS1}) < 0, $sformatf("%s: the third class 1 message left without a credit", what));
    due = spun < 0 ? arrival : spun;
    check(written >= 0 && written - due <= HOLD_BOUND,
          $sformatf("%s: thread 1's write %s the loop's message, at most %0d allowed", what, leave_text(written, due, deadline), HOLD_BOUND));
    check(sent >= 0 && sent - due <= HOLD_BOUND,
          $sformatf("%s: thread 1's class 0 message %s the loop's message, at most %0d allowed", what, leave_text(sent, due, deadline), HOLD_BOUND));

    // credits back: thread 0's class 1 messages leave in SEND_HI order
    bus.rx_hold[1] = 1'b0;
    wait_quiet({what, ", credits returned"});
    for (int k = 2; k <= 4; k++) begin
      longint earlier;
      longint later;
      earlier = message_edge(base, {32'(k - 1), HOLD_LO_CLASS1});
      later = message_edge(base, {32'(k), HOLD_LO_CLASS1});
      check(earlier >= 0 && later > earlier,
            $sformatf("%s: class 1 message %0d of thread 0 left at edge %0d, message %0d at edge %0d", what, k, later, k - 1, earlier));
    end
    check_counters(what);
  endtask

  // Thread 1 loops on lane 0 and thread 2 longer on lane 1, and thread 0's event goes to the slot
  // of lane 0. Thread 1's next event waits at the head until its loop yields, then goes to the slot
  // of lane 0 as a same-thread event, into thread 1's bank, while thread 0 loops there. Thread 0's
  // class 1 messages then hold lane 0. Thread 1's write and class 0 message must leave within
  // HOLD_BOUND cycles of the loop's message on lane 1, while the credits are still held.
  task held_lane_slot_same_thread();
    int tid;
    int base;
    int runner;
    longint start;
    longint looped;
    longint queued;
    longint arrival;
    longint deadline;
    longint first;
    longint second;
    longint spun;
    longint written;
    longint sent;
    longint due;
    longint slotted;
    longint vacated;
    longint held;
    longint held_last;
    bit slotted_same;
    bit held_beside;
    bit was_held;
    logic [31:0] data;
    logic [31:0] high;
    logic [31:0] first_lo;
    logic [31:0] spin_lo;
    string what;
    string probe;

    what = "same-thread event in the slot of a lane held by class 1 credits";
    core_reset(1'b1);
    configure(9'h013);
    for (int t = 0; t < 3; t++) alloc_known(E_PARK, tid);
    wait_quiet("threads for the held lane's same-thread slot");

    // warm the cache
    data = 32'hD0D0_0030;
    high = 32'h0000_0040;
    first_lo = lo_word(REPLY_ENTRY, 8'h31);
    spin_lo = lo_word(REPLY_ENTRY, 8'h32);
    send_event(1, E_SPIN, 2, 0, 0, first_lo);
    send_event(0, E_HOLD_LOOP4, 32'hA000_0004);
    send_event(1, E_HOLD_WRITE, 32'hD000_0030, 32'h0000_0400);
    send_event(2, E_SPIN, 2, 0, 0, spin_lo);
    wait_quiet("held lane's same-thread slot warm-up");

    // thread 1 on lane 0, thread 2 on lane 1, thread 0 to the slot of lane 0
    base = bus.msg_log.size();
    bus.rx_hold[1] = 1'b1;
    send_event(1, E_SPIN, SHORT_SPIN_TURNS, 0, 0, first_lo);
    while (tx_pending() > 0) @(posedge bus.clk);
    start = bus.tx_last_body_edge;
    while (bus.cycle < start + 20) @(posedge bus.clk);
    send_event(2, E_SPIN, LONG_SPIN_TURNS, 0, 0, spin_lo);
    while (tx_pending() > 0) @(posedge bus.clk);
    looped = bus.tx_last_body_edge;
    while (bus.cycle < start + 60) @(posedge bus.clk);
    send_event(0, E_HOLD_LOOP4, 32'hA0A0_0030);
    while (tx_pending() > 0) @(posedge bus.clk);
    queued = bus.tx_last_body_edge;

    // thread 1's next event while its loop still runs
    while (bus.cycle < start + 100) @(posedge bus.clk);
    send_event(1, E_HOLD_WRITE, data, high);
    while (tx_pending() > 0) @(posedge bus.clk);
    arrival = bus.tx_last_body_edge;

    // credits held past the loop's message
    slotted = -1;
    vacated = -1;
    slotted_same = 1'b0;
    runner = -1;
    held = -1;
    held_last = -1;
    held_beside = 1'b0;
    was_held = 1'b0;
    spun = -1;
    deadline = start + 2 * HOLD_CYCLES;
    while (bus.cycle < deadline) begin
      @(posedge bus.clk);
      if (bus.slot_probe) begin
        if (slotted < 0 && bus.probe_slot_full[0] && bus.probe_slot_thread[0] == 1) begin
          slotted = bus.cycle;
          slotted_same = bus.probe_slot_same[0];
          runner = bus.probe_running[0] ? int'(bus.probe_run_thread[0]) : -1;
        end
        if (slotted >= 0 && vacated < 0 && !(bus.probe_slot_full[0] && bus.probe_slot_thread[0] == 1)) vacated = bus.cycle;
        if (bus.probe_held[0] && !was_held) begin
          held_last = bus.cycle;
          if (held < 0 && slotted >= 0) begin
            held = bus.cycle;
            held_beside = bus.probe_slot_full[0] && bus.probe_slot_thread[0] == 1;
          end
        end
        was_held = bus.probe_held[0];
      end

      if (spun < 0) begin
        spun = message_edge(base, {32'h0, spin_lo}, 64'h0000_0000_FFFF_FFFF);
        if (spun >= 0) deadline = spun + 4 * HOLD_BOUND;
      end
    end

    first = message_edge(base, {32'h0, first_lo}, 64'h0000_0000_FFFF_FFFF);
    second = message_edge(base, {32'h2, HOLD_LO_CLASS1});
    written = write_edge(HOLD_ADDRESS, data);
    sent = message_edge(base, {high, HOLD_LO_CLASS0});
    probe = "";
    if (bus.slot_probe)
      probe = $sformatf(", thread 1 in lane 0's slot from %0d to %0d, same thread %0d, lane 0 running thread %0d, lane 0 held at %0d with thread 1 in its slot %0d and from %0d on",
                        slotted < 0 ? -1 : slotted - start, vacated < 0 ? -1 : vacated - start, slotted_same, runner,
                        held < 0 ? -1 : held - start, held_beside, held_last < 0 ? -1 : held_last - start);
    $display("memory: %s: from thread 1's first event, thread 2's event in at edge %0d, thread 0's at %0d, thread 1's second at %0d, thread 1's first message from %0d, thread 0's second class 1 message from %0d, loop's message from %0d, write from %0d, class 0 message from %0d%s",
             what, looped - start, queued - start, arrival - start, first < 0 ? -1 : first - start,
             second < 0 ? -1 : second - start, spun < 0 ? -1 : spun - start, written < 0 ? -1 : written - start,
             sent < 0 ? -1 : sent - start, probe);

    // Check the order of the setup first. A loop that ends too early leaves the second event beside
    // no held activation, and the case would pass without testing anything.
    check(first > arrival, $sformatf("%s: thread 1's first message left at edge %0d, before its second event came in at edge %0d", what, first, arrival));
    check(spun >= 0, $sformatf("%s: the loop on lane 1 sent nothing before the class 1 credits came back", what));
    check(second >= 0 && second < spun,
          $sformatf("%s: thread 0's second class 1 message left at edge %0d, not before the loop's message at edge %0d", what, second, spun));
    check(message_edge(base, {32'h3, HOLD_LO_CLASS1}) < 0, $sformatf("%s: the third class 1 message left without a credit", what));

    due = spun < 0 ? arrival : spun;
    check(written >= 0 && written - due <= HOLD_BOUND,
          $sformatf("%s: thread 1's write %s the loop's message, at most %0d allowed", what, leave_text(written, due, deadline), HOLD_BOUND));
    check(sent >= 0 && sent - due <= HOLD_BOUND,
          $sformatf("%s: thread 1's class 0 message %s the loop's message, at most %0d allowed", what, leave_text(sent, due, deadline), HOLD_BOUND));

    // credits back: thread 0's class 1 messages leave in SEND_HI order
    bus.rx_hold[1] = 1'b0;
    wait_quiet({what, ", credits returned"});
    for (int k = 2; k <= 4; k++) begin
      longint earlier;
      longint later;
      earlier = message_edge(base, {32'(k - 1), HOLD_LO_CLASS1});
      later = message_edge(base, {32'(k), HOLD_LO_CLASS1});
      check(earlier >= 0 && later > earlier,
            $sformatf("%s: class 1 message %0d of thread 0 left at edge %0d, message %0d at edge %0d", what, k, later, k - 1, earlier));
    end

    // thread 1's context after the second event
    // The second event reads only its operands, so thread 1's loop count in s0 is sent once more for
    // the model to check. A wrong bank under the second event shows in that message.
    send_event(1, E_SPIN, 2, 0, 0, first_lo);
    wait_quiet({what, ", thread 1's context"});
    check_counters(what);
  endtask

  // TEST: REGISTERS
  task test_registers();
    logic [31:0] value;
    axi_op write_op;
    axi_op read_op;
    int tids[4];
    longint since;
    logic [11:0] unused_addresses[7] = '{12'h018, 12'h01C, 12'h03C, 12'h040, 12'h100, 12'h7FC, 12'hFFC};

    place_common();

    // reset values
    axi_expect(12'h000, TILE_MAGIC, "ID");
    axi_expect(12'h004, 32'h0, "TILE_ID reset");
    axi_expect(12'h008, 32'h0, "CODE_BASE reset");
    axi_expect(12'h00C, LANES, "LANES");
    axi_expect(12'h010, 32'h0, "BIST_CTRL reads zero");
    axi_expect(12'h014, 32'h0, "BIST_STATUS reset");
    check_counters("reset");
    since = bus.cycle;
    axi_read(12'h034, value);
    check(value <= bus.cycle - bus.release_cycle + 2 && value + 16 >= since - bus.release_cycle,
          $sformatf("CYCLE_COUNT %0d read between %0d and %0d cycles after release", value, since - bus.release_cycle, bus.cycle - bus.release_cycle));
    foreach (unused_addresses[i]) begin
      axi_expect(unused_addresses[i], 32'h0, "unused address");
      axi_write(unused_addresses[i], 32'hFFFF_FFFF);
      axi_expect(unused_addresses[i], 32'h0, "unused address after a write");
    end

    // read-write fields and read-only registers
    axi_write(12'h004, 32'hFFFF_FFFF);
    axi_expect(12'h004, 32'h0000_01FF, "TILE_ID width");
    axi_write(12'h008, 32'h1234_5678);
    axi_expect(12'h008, 32'h1234_0000, "CODE_BASE low half");
    set_code_base(CODE_WINDOW);
    axi_write(12'h000, 32'h0);
    axi_expect(12'h000, TILE_MAGIC, "ID after a write");
    axi_write(12'h00C, 32'h0);
    axi_expect(12'h00C, LANES, "LANES after a write");
    axi_write(12'h010, 32'h0);
    axi_expect(12'h014, 32'h0, "BIST_STATUS after a zero BIST_CTRL write");
    axi_write(12'h024, 32'hFFFF_FFFF);
    axi_write(12'h02C, 32'hFFFF_FFFF);
    axi_write(12'h038, 32'hFFFF_FFFF);
    check_counters("after writes to read-only counters");

    // write channel orders and slow response ready
    axi_write(12'h004, 32'h0000_0011, 3, 0, 0);
    axi_expect(12'h004, 32'h11, "TILE_ID, address first");
    axi_write(12'h004, 32'h0000_0022, 0, 4, 0);
    axi_expect(12'h004, 32'h22, "TILE_ID, data first");
    axi_write(12'h004, 32'h0000_0033, 0, 0, 5);
    axi_read(12'h004, value, 6);
    check(value == 32'h33, $sformatf("TILE_ID with slow ready reads 0x%0h", value));

    // a read and a write of one register in the same cycle return the old value
    write_op = new();
    write_op.addr = 12'h004;
    write_op.data = 32'h0000_0044;
    read_op = new();
    read_op.addr = 12'h004;
    @(posedge bus.clk);
    #(bus.period_ns * 0.5);
    while (!bus.cfg_div) begin
      @(posedge bus.clk);
      #(bus.period_ns * 0.5);
    end
    bus.axi_wq.push_back(write_op);
    bus.axi_rq.push_back(read_op);
    axi_wait(write_op, "write");
    axi_wait(read_op, "read");
    model.tile_id = 9'h044;
    if (read_op.addr_edge == write_op.addr_edge && read_op.addr_edge == write_op.data_edge)
      check(read_op.rdata == 32'h33, $sformatf("read in the cycle of a write returned 0x%0h, not the old 0x33", read_op.rdata));
    else
      $display("note: the read and the write were taken in different cycles (%0d, %0d, %0d)", read_op.addr_edge, write_op.addr_edge, write_op.data_edge);
    axi_expect(12'h004, 32'h44, "TILE_ID after the concurrent write");

    // a TILE_ID write applies to requests after its response
    for (int i = 0; i < 4; i++) alloc_known(E_PARK, tids[i]);
    wait_quiet("allocations");
    place_tile_reader();
    for (int i = 0; i < 4; i++) begin
      axi_write(12'h004, 32'h100 + 32'h31 * i);
      send_event(tids[i], E_TILE, i, DATA_BASE + 32'h100 * i, E_CONT, 0);
      wait_quiet("TILE_ID use");
    end

    // counters and flags against the model
    for (int i = 0; i < 4; i++) send_event(tids[i], E_ECHO, $urandom(), lo_word(REPLY_ENTRY), 0, $urandom());
    send_event(tids[0], E_ECHO, 1, lo_word(REPLY_ENTRY), 1, 0);
    wait_quiet("echo");
    send_event(tids[0], E_ECHO, 1, lo_word(REPLY_ENTRY), 0, 0);
    send_packet(1'b0, event_word(E_ECHO, 'h90), 0, 0, 0, 0);
    send_packet(1'b0, event_word(E_ECHO, 'hFF), 0, 0, 0, 0);
    org('h3C0);
    put(rv_sw(A1, ZERO, win(OFF_MEM_ADDR)));
    put(rv_sw(A2, ZERO, win(OFF_MEM_READ)));
    put(rv_sw(A2, ZERO, win(OFF_MEM_READ)));
    put(rv_sw(ZERO, ZERO, win(OFF_YIELD)));
    send_event(tids[1], 'h3C0, 0, DATA_BASE + 32'h2000, E_CONT, 0);
    wait_quiet("flags");
    check_counters("after flag sources");
    for (int bit_index = 0; bit_index < ERR_W; bit_index++) begin
      if (model.err_flags[bit_index]) begin
        axi_write(12'h020, 32'h1 << bit_index);
        model.err_flags[bit_index] = 1'b0;
        axi_expect(12'h020, {26'b0, model.err_flags}, $sformatf("ERR_FLAGS after clearing bit %0d", bit_index));
      end
    end
    axi_write(12'h020, 32'h0);
    check_counters("after W1C");

    // a stale response counted after a reset
    bus.rsp_hold = 1'b1;
    send_event(tids[2], E_READ, 0, DATA_BASE + 32'h3000, DATA_BASE + 32'h3100, 0);
    while (bus.rsp_queue.size() == 0) @(posedge bus.clk);
    wait_cycles(20);

    // R9: the divider's phase moves while rst_n is low
    core_reset(1'b1, 8, 1'b1);
    wait_release();
    bus.rsp_hold = 1'b0;
    axi_expect(12'h000, TILE_MAGIC, "ID after a phase change");
    wait_quiet("stale response");
    check_counters("after a stale response");
    axi_expect(12'h004, 32'h0, "TILE_ID after reset");
    configure(9'h0C3);
    for (int i = 0; i < 3; i++) alloc_known(E_PARK, tids[i]);
    wait_quiet("allocations after the phase change");
    for (int i = 0; i < 3; i++) send_event(tids[i], E_ECHO, $urandom(), lo_word(REPLY_ENTRY), 0, $urandom());
    wait_quiet("traffic after the phase change");
    check_counters("after the phase change");

    // a second phase change, and register traffic while events run
    core_reset(1'b1, 5, 1'b1);
    wait_release();
    configure(9'h0C4);
    for (int i = 0; i < 3; i++) alloc_known(E_PARK, tids[i]);
    wait_quiet("allocations");
    for (int i = 0; i < 24; i++) send_event(tids[i % 3], E_ECHO, $urandom(), lo_word(REPLY_ENTRY), 0, $urandom());
    for (int i = 0; i < 8; i++) begin
      axi_expect(12'h000, TILE_MAGIC, "ID during traffic");
      axi_read(12'h02C, value);
      check(value <= model.event_count, $sformatf("EVENT_COUNT %0d during traffic exceeds the %0d events delivered", value, model.event_count));
    end
    wait_quiet("traffic with register reads");
    check_counters("end of registers");
  endtask

  // TEST: BIST
  // A thread gets either reads or loops here, never both. The order of a continuation and a later
  // message event for one thread is left free, and only E_LOOP changes the state E_CONT sends.
  task start_traffic(ref int tids[8], input int events);
    for (int i = 0; i < events; i++) begin
      int t;
      t = tids[i % 8];
      if (i % 8 < 3) send_event(t, E_READ, i, DATA_BASE + 32'h40 * i, DATA_BASE + 32'h8000 + 4 * i, $urandom());
      else send_event(t, E_LOOP, 20, thread_area(t), 0, lo_word(REPLY_ENTRY));
    end
  endtask

  task bist_threads(ref int tids[8]);
    for (int i = 0; i < 8; i++) alloc_known(E_ZERO, tids[i], thread_area(model.lowest_free()), lo_word(REPLY_ENTRY));
    wait_quiet("allocations");
  endtask

  task wait_bist_done_axi(output logic [31:0] status, input longint limit);
    longint deadline;
    deadline = bus.cycle + limit;
    forever begin
      axi_read(12'h014, status);
      if (status[16]) break;
      if (bus.cycle > deadline) begin
        bench_fail($sformatf("R8: BIST not done after %0d cycles, status 0x%05h", limit, status));
        break;
      end
      wait_cycles(40);
    end
  endtask

  // After BIST the core stays held, and only rst_n brings the ports back.
  task check_held_then_reset(string where, bit completed);
    wait_cycles(200);
    check(bus.hold_seen, $sformatf("R8 %s: the ports never dropped", where));
    core_reset(1'b0, 6);
    wait_release();
    if (completed) model.bist_completed();
    bus.gen_avoid_valid = bus.gen_predicted;
    bus.gen_avoid = bus.gen_next - 4'd1;
    bus.gen_predicted = 1'b0;
    axi_expect(12'h014, 32'h0, {where, ", BIST_STATUS after rst_n"});
  endtask

  // Traffic after BIST: every credit must be there, which five packets per class show.
  task traffic_after_bist(string where, bit check_zero);
    int tids[8];
    configure(9'h0B1);
    for (int i = 0; i < 5; i++) send_alloc(E_ZERO, new_tag(), thread_area(model.lowest_free() + i), lo_word(REPLY_ENTRY, 8'hFF));
    wait_quiet({where, ", allocations after rst_n"});
    for (int i = 0; i < 5; i++) tids[i] = i;
    for (int i = 0; i < 10; i++) send_event(tids[i % 5], E_ECHO, $urandom(), lo_word(REPLY_ENTRY, 8'(i)), 0, $urandom());
    for (int i = 0; i < 5; i++) send_event(tids[i], E_READ, i, DATA_BASE + 32'h100 * i, DATA_BASE + 32'h9000 + 4 * i, $urandom());
    wait_quiet({where, ", traffic after rst_n"});
    if (check_zero) begin
      org('h3E0);
      put(rv_lw(T0, A0, 0));
      put(rv_lw(T1, A0, 'h10));
      put(rv_lw(T2, A0, 'h7F0));
      put(rv_lw(S0, A0, 'h1FFC - 'h1000));
      put(rv_sw(T0, ZERO, win(OFF_SEND_OP0)));
      put(rv_sw(T1, ZERO, win(OFF_SEND_OP0 + 4)));
      put(rv_sw(T2, ZERO, win(OFF_SEND_OP0 + 8)));
      put(rv_sw(S0, ZERO, win(OFF_SEND_OP0 + 12)));
      put(rv_sw(A1, ZERO, win(OFF_SEND_LO)));
      put(rv_sw(ZERO, ZERO, win(OFF_SEND_HI)));
      put(rv_sw(ZERO, ZERO, win(OFF_YIELD)));
      send_event(tids[0], 'h3E0, 32'h0000_0020, lo_word(REPLY_ENTRY), 0, 0);
      wait_quiet({where, ", scratchpad after BIST"});
    end
    check_counters({where, ", counters after rst_n"});
  endtask

  task bist_check_result(logic [31:0] status, string where, bit completed);
    check(status[16], $sformatf("%s: BIST_STATUS 0x%05h without done", where, status));
    check(!status[17], $sformatf("%s: BIST_STATUS 0x%05h still running", where, status));
    check(status[18], $sformatf("%s: BIST_STATUS 0x%05h without core held", where, status));
    if (completed) check(status[13:0] == '0, $sformatf("%s: BIST failed macros 0x%04h", where, status[13:0]));
  endtask

  // Instance of each macro inside the tile, by its bit in the fail flags
  function string macro_path(int number);
    if (number < 8) return $sformatf("u_context_store.g_ctx[%0d].u_ram.u_macro", number);
    case (number)
      MAC_EVQ: return "u_event_queue.u_evq.u_macro";
      MAC_OPB0: return "u_event_queue.u_opb0.u_macro";
      MAC_OPB0 + 1: return "u_event_queue.u_opb1.u_macro";
      MAC_ICACHE: return "u_fetch.u_icache.u_macro";
      MAC_SPM0: return "u_spm.u_bank0.u_macro";
      default: return "u_spm.u_bank1.u_macro";
    endcase
  endfunction

  // A stuck-at cell in one macro must raise that macro's fail flag and no other, on AXI and on
  // the TAP. The row must lie in the half that BIST tests, 0 to 127 on a 128x64 macro.
  task bist_fault(bit from_tap, int number, int row, int bit_index, bit value);
    logic [31:0] status;
    logic [18:0] tap_status;
    logic [18:0] expected;
    string where;
    where = $sformatf("%s BIST with macro %0d row %0d bit %0d stuck at %0d", from_tap ? "TAP" : "AXI", number, row, bit_index, value);
    expected = {3'b101, 2'b00, 14'(1 << number)};
    evt_faults_pkg::stuck_macro = macro_path(number);
    evt_faults_pkg::stuck_row = row;
    evt_faults_pkg::stuck_bit = bit_index;
    evt_faults_pkg::stuck_value = value;
    bus.hold_armed = 1'b1;
    bus.hold_deadline = bus.cycle + 400;
    if (from_tap) tap_bist_control(2'b01);
    else axi_write(12'h010, 32'h1);
    wait_bist_done_axi(status, 12000);
    check(status[18:0] == expected, $sformatf("%s: BIST_STATUS 0x%05h, expected 0x%05h", where, status[18:0], expected));
    tap_bist_status(tap_status);
    check(tap_status == expected, $sformatf("%s: TAP status 0x%05h, expected 0x%05h", where, tap_status, expected));
    evt_faults_pkg::stuck_row = -1;
    check_held_then_reset(where, 1'b1);
  endtask

  task test_bist(bit from_tap);
    int tids[8];
    logic [31:0] status;
    logic [18:0] tap_status;
    longint started;
    longint first_duration;
    string where;

    place_common();
    configure(9'h0B0);
    tap_logic_reset();
    tap_check_idcode("after trst_n");
    tap_check_bypass("BYPASS");
    tap_instruction(4'h1, "IDCODE");
    tap_check_idcode("IDCODE instruction");

    // run 1: complete during traffic
    bist_threads(tids);
    start_traffic(tids, 40);
    bus.rsp_delay_min = 40;
    bus.rsp_delay_max = 120;
    wait_cycles(150);
    bus.hold_armed = 1'b1;
    bus.hold_deadline = bus.cycle + 400;
    started = bus.cycle;
    if (from_tap) tap_bist_control(2'b01);
    else axi_write(12'h010, 32'h1);
    where = from_tap ? "TAP BIST" : "AXI BIST";
    wait_cycles(30);
    if (from_tap) begin
      tap_bist_status(tap_status);
      check(tap_status[17] && tap_status[18] && !tap_status[16], $sformatf("%s: TAP status 0x%05h while running", where, tap_status));
    end
    else begin
      axi_read(12'h014, status);
      check(status[17] && status[18] && !status[16], $sformatf("%s: status 0x%05h while running", where, status));
    end
    wait_bist_done_axi(status, 12000);
    first_duration = bus.cycle - started;
    $display("%s: done within %0d cycles of the start", where, first_duration);
    bist_check_result(status, where, 1'b1);
    tap_bist_status(tap_status);
    check(tap_status == status[18:0], $sformatf("%s: TAP status 0x%05h, AXI status 0x%05h", where, tap_status, status[18:0]));
    if (from_tap) tap_bist_control(2'b01);
    else axi_write(12'h010, 32'h1);
    wait_cycles(100);
    axi_expect(12'h014, status, {where, ", a start while held is ignored"});
    check_held_then_reset(where, 1'b1);
    traffic_after_bist(where, 1'b1);

    // a second start half way through is ignored, so done comes no later than before
    bus.hold_armed = 1'b1;
    bus.hold_deadline = bus.cycle + 400;
    started = bus.cycle;
    if (from_tap) tap_bist_control(2'b01);
    else axi_write(12'h010, 32'h1);
    wait_cycles(int'(first_duration / 2));
    if (from_tap) axi_write(12'h010, 32'h1);
    else tap_bist_control(2'b01);
    wait_bist_done_axi(status, 12000);
    check(bus.cycle - started < first_duration + 200,
          $sformatf("%s: with a second start, done came %0d cycles after the first start, against %0d without", where, bus.cycle - started, first_duration));
    bist_check_result(status, {where, " started twice"}, 1'b1);
    check_held_then_reset({where, " started twice"}, 1'b1);
    traffic_after_bist({where, " started twice"}, 1'b0);

    // run 2: aborted by trst_n
    bist_threads(tids);
    start_traffic(tids, 30);
    wait_cycles(100);
    bus.hold_armed = 1'b1;
    bus.hold_deadline = bus.cycle + 400;
    if (from_tap) tap_bist_control(2'b01);
    else axi_write(12'h010, 32'h1);
    wait_cycles(600);
    axi_read(12'h014, status);
    check(status[17] && !status[16], $sformatf("%s: status 0x%05h before the abort", where, status));
    @(negedge bus.tck);
    tap_pulse_trst(25.0);
    wait_cycles(20);
    axi_read(12'h014, status);
    bist_check_result(status, {where, " aborted by trst_n"}, 1'b0);
    tap_check_idcode("after the trst_n abort");
    check_held_then_reset({where, " aborted by trst_n"}, 1'b0);
    traffic_after_bist({where, " aborted by trst_n"}, 1'b0);

    // run 3: aborted by the other interface, and case 5 with the router out of msg_in credits
    bus.rsp_delay_min = 2;
    bus.rsp_delay_max = 6;
    for (int i = model.threads_live(); i < 128; i++) send_alloc(E_PARK, new_tag());
    wait_quiet("all IDs taken");
    for (int i = 0; i < 3; i++) send_alloc(E_HELLO, new_tag(), 1, 2, 3);
    wait_cycles(200);
    check(bus.tx_credit[1] == 0, $sformatf("case 5: the router holds %0d class 1 credits with IDs exhausted", bus.tx_credit[1]));
    bus.hold_armed = 1'b1;
    bus.hold_deadline = bus.cycle + 400;
    if (from_tap) tap_bist_control(2'b01);
    else axi_write(12'h010, 32'h1);
    wait_cycles(300);
    if (from_tap) axi_write(12'h010, 32'h2);
    else tap_bist_control(2'b10);
    wait_cycles(40);
    axi_read(12'h014, status);
    bist_check_result(status, {where, " aborted"}, 1'b0);
    check_held_then_reset({where, " aborted"}, 1'b0);
    traffic_after_bist({where, " case 5"}, 1'b0);

    // run 4: planted faults, in context macro 1 and in a 256x128 macro
    if (from_tap) begin
      bist_fault(1'b1, MAC_CTX0 + 1, 'h35, 41, 1'b0);
      bist_fault(1'b1, MAC_SPM0 + 1, 'hC2, 100, 1'b1);
    end
    else begin
      bist_fault(1'b0, MAC_CTX0 + 1, 'h5A, 6, 1'b1);
      bist_fault(1'b0, MAC_ICACHE, 'h17, 77, 1'b0);
    end
    traffic_after_bist({where, " after planted faults"}, 1'b1);
  endtask

  // TEST: RESET_CORE
  task test_reset_core();
    int tids[8];
    logic [31:0] value;
    axi_op early_read;
    bit tap_done;

    place_common();
    configure(9'h0E1);
    tap_logic_reset();
    for (int i = 0; i < 8; i++) alloc_known(E_ZERO, tids[i], thread_area(i), lo_word(REPLY_ENTRY));
    wait_quiet("allocations");

    // R7: rst_n between the head and body of a msg_in packet, reads outstanding
    bus.rsp_hold = 1'b1;
    start_traffic(tids, 12);
    wait_cycles(60);
    send_packet(1'b0, event_word(E_ECHO, tids[0]), 1, lo_word(REPLY_ENTRY), 0, 0, 400);
    while (!(bus.tx_busy[0] && bus.tx_phase[0] && bus.tx_wait[0] > 100)) @(posedge bus.clk);
    check(bus.rsp_queue.size() > 0, "R7: no read outstanding before the reset");
    assert_reset(1'b0);

    // an access waits on every input port for the first cycle after release
    bus.rsp_hold = 1'b0;
    send_alloc(E_ZERO, new_tag(), thread_area(0), lo_word(REPLY_ENTRY));
    early_read = new();
    early_read.addr = 12'h000;
    bus.axi_rq.push_back(early_read);
    release_reset(4);
    wait_release();
    axi_wait(early_read, "read");
    check(early_read.rdata == TILE_MAGIC, "R7: first AXI read after release");
    check(early_read.addr_edge == bus.cfg_release_cycle + 2,
          $sformatf("R7: AXI read address taken %0d clk edges after the cfg_clk domain left reset, expected 2",
                    early_read.addr_edge - bus.cfg_release_cycle));
    check(bus.tx_first_move == bus.release_cycle + 1,
          $sformatf("R7: first msg_in flit moved %0d edges after release", bus.tx_first_move - bus.release_cycle));
    check(bus.rsp_first_move == bus.release_cycle + 1,
          $sformatf("R7: first mem_rsp flit moved %0d edges after release", bus.rsp_first_move - bus.release_cycle));
    wait_quiet("stale responses after the first reset");
    check(model.stale_count > 0, "R7: no stale response was delivered");
    configure(9'h0E2);
    check_counters("after reset between head and body");
    for (int i = 1; i < 8; i++) alloc_known(E_ZERO, tids[i], thread_area(i), lo_word(REPLY_ENTRY));
    tids[0] = 0;
    wait_quiet("allocations");

    // msg_out between head and body: the tile stops after four flits, then is cut inside the next packet
    bus.rx_hold[0] = 1'b1;
    for (int i = 0; i < 4; i++) send_event(tids[i], E_ECHO, i, lo_word(REPLY_ENTRY), 0, i);
    wait_cycles(300);
    check(bus.rx_fill[0] == CREDITS, $sformatf("msg_out: %0d class 0 flits with credits withheld, expected %0d", bus.rx_fill[0], CREDITS));
    bus.rx_hold[0] = 1'b0;
    wait_until_between_flits(1'b0);
    assert_reset(1'b0, 1'b1);
    bus.rx_hold[0] = 1'b1;
    release_reset(5);
    wait_release();
    configure(9'h0E3);
    for (int i = 0; i < 4; i++) alloc_known(E_ECHO, tids[i], lo_word(REPLY_ENTRY, 8'(i)), 0, i);
    wait_cycles(300);
    check(bus.rx_fill[0] == CREDITS, $sformatf("R7: the tile sent %0d class 0 flits after reset with no credit returned, expected %0d", bus.rx_fill[0], CREDITS));
    bus.rx_hold[0] = 1'b0;
    wait_quiet("msg_out credits restarted");

    // mem_req between head and body
    bus.gateway_hold = 1'b1;
    for (int i = 0; i < 4; i++) send_event(tids[i], E_READ, i, DATA_BASE + 32'h200 * i, DATA_BASE + 32'hA000 + 4 * i, i);
    wait_cycles(300);
    check(bus.gateway_fill == CREDITS, $sformatf("mem_req: %0d flits with credits withheld", bus.gateway_fill));
    bus.gateway_hold = 1'b0;
    wait_until_between_flits(1'b1);
    assert_reset(1'b0, 1'b1);
    bus.gateway_hold = 1'b1;
    release_reset(5);
    wait_release();
    configure(9'h0E4);
    for (int i = 0; i < 4; i++) alloc_known(E_READ, tids[i], DATA_BASE + 32'h300 * i, DATA_BASE + 32'hB000 + 4 * i, i);
    wait_cycles(400);
    check(bus.gateway_fill == CREDITS, $sformatf("R7: the tile sent %0d mem_req flits after reset with no credit returned", bus.gateway_fill));
    bus.gateway_hold = 1'b0;
    wait_quiet("mem_req credits restarted");

    // mem_rsp between head and body
    bus.rsp_gap = 300;
    send_event(tids[0], E_READ, 0, DATA_BASE + 32'h400, DATA_BASE + 32'hC000, 0);
    while (!(bus.rsp_busy && bus.rsp_phase)) @(posedge bus.clk);
    wait_cycles(5);
    assert_reset(1'b0);
    bus.rsp_gap = 0;
    release_reset(5);
    wait_release();
    wait_quiet("response restarted after reset");
    check(model.stale_count == 1, $sformatf("stale count %0d after a response cut by reset", model.stale_count));
    configure(9'h0E5);
    check_counters("after a response cut by reset");

    // case 6: two resets in a row with a read outstanding
    for (int i = 0; i < 4; i++) alloc_known(E_PARK, tids[i]);
    wait_quiet("allocations");
    bus.rsp_hold = 1'b1;
    send_event(tids[1], E_READ, 0, DATA_BASE + 32'h500, DATA_BASE + 32'hD000, 0);
    while (bus.rsp_queue.size() == 0) @(posedge bus.clk);
    core_reset(1'b1, 4);
    wait_release();
    wait_cycles(10);
    core_reset(1'b1, 4);
    wait_release();
    bus.rsp_hold = 1'b0;
    wait_quiet("case 6");
    check(model.stale_count == 1, "case 6: response not delivered");
    check_counters("case 6: two resets with a read outstanding");
    for (int i = 0; i < 2; i++) alloc_known(E_READ, tids[i], DATA_BASE + 32'h600, DATA_BASE + 32'hE000 + 4 * i, 0);
    wait_quiet("reads after two resets");

    // the TAP is untouched by rst_n
    tap_done = 1'b0;
    fork
      begin
        tap_instruction(4'hF, "BYPASS before rst_n");
        tap_check_bypass("BYPASS across rst_n");
        tap_instruction(4'h1, "IDCODE");
        tap_check_idcode("IDCODE across rst_n");
        tap_done = 1'b1;
      end
      begin
        wait_cycles(300);
        core_reset(1'b1, 6);
        wait_cycles(700);
        core_reset(1'b1, 6);
      end
    join
    wait_release();
    check(tap_done, "TAP sequence did not finish");

    // scan_mode: both domains follow rst_n with no synchronizer edges
    assert_reset(1'b1);
    bus.checks_armed = 1'b0;
    bus.scan_mode = 1'b1;
    wait_cycles(4);
    #(bus.period_ns * 0.5);
    bus.rst_n = 1'b1;
    #(bus.period_ns * 0.1);
    bus.check_ports_open("in scan_mode as rst_n rises");
    assert_reset(1'b1);
    #0.02;
    bus.check_ports_low("in scan_mode as rst_n falls", 1'b1);
    wait_cycles(2);
    bus.scan_mode = 1'b0;
    bus.checks_armed = 1'b1;

    // scan_mode opens every clock gate, also those that synthesis infers. In a netlist with scan
    // the generation then steps at every clk edge, so its value after scan mode is unknown.
    bus.gen_predicted = 1'b0;
    bus.gen_avoid_valid = 1'b0;
    release_reset(4);
    wait_release();
    configure(9'h0E6);
    for (int i = 0; i < 8; i++) alloc_known(E_ZERO, tids[i], thread_area(i), lo_word(REPLY_ENTRY));
    wait_quiet("allocations");
    start_traffic(tids, 24);
    wait_quiet("traffic after resets");
    check_same_thread_order(tids[0]);
    check_counters("end of reset_core");
  endtask

  // A message event for a thread (E_ECHO adds a0 to s0) and the response to the thread's read
  // (E_CONT sends s0) complete from three cycles apart to the same cycle. The event that
  // completes first runs first, and a response runs ahead of a message that completes with it.
  task check_same_thread_order(int tid);
    longint message_edge;
    longint response_edge;
    int seen[int];
    string distances;

    for (int offset = -3; offset <= 3; offset++) begin
      bus.rsp_hold_reads = 1'b1;
      send_event(tid, E_READ, 0, DATA_BASE + 32'h1000 + 32'h40 * (offset + 3), DATA_BASE + 32'hF000 + 4 * (offset + 3), offset);
      while (bus.rsp_queue.size() == 0) @(posedge bus.clk);
      wait_cycles(20);
      if (offset <= 0) begin
        send_event(tid, E_ECHO, 32'h0100 + offset + 3, lo_word(REPLY_ENTRY), 0, offset);
        wait_cycles(-offset);
        bus.rsp_hold_reads = 1'b0;
      end
      else begin
        bus.rsp_hold_reads = 1'b0;
        wait_cycles(offset);
        send_event(tid, E_ECHO, 32'h0100 + offset + 3, lo_word(REPLY_ENTRY), 0, offset);
      end
      wait_quiet("same-thread order");
      message_edge = bus.tx_last_body_edge;
      response_edge = bus.response_cycle[tid] + 1;
      seen[int'(response_edge - message_edge)] = 1;
      distances = {distances, $sformatf(" %0d", response_edge - message_edge)};
    end
    $display("reset_core: response body after the message body of one thread by%s edges", distances);
    check(seen.exists(-1) && seen.exists(0) && seen.exists(1),
          "same-thread order: the message and response bodies never moved on the same edge and one edge apart");
  endtask

  // TEST: RESET_TAP
  task test_reset_tap();
    int tids[8];
    logic [63:0] value;
    bit out;

    place_common();
    configure(9'h0D1);
    tap_logic_reset();
    for (int i = 0; i < 8; i++) alloc_known(E_ZERO, tids[i], thread_area(i), lo_word(REPLY_ENTRY));
    wait_quiet("allocations");
    bus.rsp_delay_min = 10;
    bus.rsp_delay_max = 60;
    start_traffic(tids, 60);

    // trst_n in the middle of a BYPASS shift
    wait_cycles(100);
    tap_instruction(4'hF, "BYPASS");
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    for (int i = 0; i < 7; i++) tap_step(1'b0, 1'b1, out);

    // Release trst_n just before a rising tck edge with TMS low, so that edge already moves the TAP
    // to Run-Test/Idle. A TAP that misses it fails the IDCODE read that follows.
    @(negedge bus.tck);
    bus.tms = 1'b0;
    #3.0;
    bus.trst_n = 1'b0;
    #4.0;
    bus.trst_n = 1'b1;
    tap_in_reset = 1'b0;
    tap_check_idcode("first access after trst_n");
    tap_check_bypass("BYPASS after trst_n");
    tap_instruction(4'h1, "IDCODE");
    tap_check_idcode("IDCODE after trst_n");
    tap_check_pauses("pause states");

    // a second trst_n while traffic runs, held for several tck cycles
    start_traffic(tids, 40);
    wait_cycles(150);
    @(negedge bus.tck);
    tap_pulse_trst(75.0);
    tap_check_idcode("after the second trst_n");
    wait_quiet("traffic across trst_n");
    axi_expect(12'h014, 32'h0, "BIST_STATUS after trst_n");
    check_counters("end of reset_tap");
  endtask

  // TEST: HAZARDS
  localparam int E_C2_OLD = 'h400;
  localparam int E_C2_NEW = 'h420;
  localparam int E_R6_FWD = 'h440;
  localparam int E_R6_LOAD = 'h460;
  localparam int E_R6_TERM = 'h480;
  localparam int E_SPIN_TERM = 'h4A0;         // a0 turns, then terminates
  localparam int E_R6_BUSY = 'h4C0;

  task place_hazard_programs();
    int top;
    // case 2: the old activation ends with a load of a0 and a yield
    org(E_C2_OLD);
    put(rv_addi(T1, ZERO, 12));
    top = here();
    put(rv_addi(T1, T1, -1));
    put(rv_bne(T1, ZERO, (top - here()) * 4));
    put(rv_sw(A1, A0, 0));
    put(rv_sw(A2, A0, 4));
    put(rv_sw(A3, A0, 8));
    put(rv_lw(A1, A0, 4));
    put(rv_lw(A2, A0, 8));
    put(rv_lw(A3, A0, 0));
    put(rv_lw(A0, A0, 0));
    put(rv_sw(ZERO, ZERO, win(OFF_YIELD)));
    org(E_C2_NEW);
    put(rv_sw(A0, ZERO, win(OFF_SEND_OP0)));
    put(rv_sw(A1, ZERO, win(OFF_SEND_OP0 + 4)));
    put(rv_sw(A2, ZERO, win(OFF_SEND_OP0 + 8)));
    put(rv_sw(A3, ZERO, win(OFF_SEND_OP0 + 12)));
    put_li(T2, lo_word(REPLY_ENTRY, 8'h22));
    put(rv_sw(T2, ZERO, win(OFF_SEND_LO)));
    put(rv_sw(A0, ZERO, win(OFF_SEND_HI)));
    put(rv_sw(ZERO, ZERO, win(OFF_YIELD)));

    // R6: the base register comes from the instruction just before
    org(E_R6_FWD);
    put(rv_addi(A5, ZERO, -2048));
    put(rv_sw(A0, A5, OFF_SEND_OP0));
    put(rv_addi(A4, ZERO, -2048));
    put(rv_sw(A1, A4, OFF_SEND_LO));
    put(rv_addi(A5, ZERO, -2048 + OFF_SEND_HI));
    put(rv_sw(A2, A5, 0));
    put(rv_addi(A5, ZERO, -2048 + OFF_YIELD));
    put(rv_sw(ZERO, A5, 0));
    put(rv_sw(A3, ZERO, win(OFF_SEND_HI)));
    put(rv_addi(S0, S0, 1));
    put(rv_sw(ZERO, ZERO, win(OFF_YIELD)));

    // R6: the base register comes from a load just before
    org(E_R6_LOAD);
    put_li(T1, 32'hFFFF_F800);
    put(rv_sw(T1, A0, 0));
    put(rv_lw(A4, A0, 0));
    put(rv_sw(A1, A4, OFF_SEND_LO));
    put(rv_lw(A5, A0, 0));
    put(rv_sw(A2, A5, OFF_SEND_HI));
    put(rv_lw(A5, A0, 0));
    put(rv_sw(A1, A5, OFF_MEM_ADDR));
    put(rv_lw(A4, A0, 0));
    put_li(T2, E_CONT);
    put(rv_sw(T2, A4, OFF_MEM_READ));
    put(rv_lw(A5, A0, 0));
    put(rv_sw(ZERO, A5, OFF_YIELD));
    put(rv_sw(A3, ZERO, win(OFF_SEND_HI)));
    put(rv_sw(ZERO, ZERO, win(OFF_YIELD)));

    // R6: terminate through a base register, the squashed send must not leave
    org(E_R6_TERM);
    put(rv_lw(T0, ZERO, win(OFF_THREAD_ID)));
    put(rv_sw(T0, ZERO, win(OFF_SEND_OP0)));
    put(rv_sw(A1, ZERO, win(OFF_SEND_LO)));
    put(rv_sw(A2, ZERO, win(OFF_SEND_HI)));
    put(rv_addi(A5, ZERO, -2048));
    put(rv_sb(ZERO, A5, OFF_YIELD_TERM));
    put(rv_sw(A3, ZERO, win(OFF_SEND_HI)));
    put(rv_sw(ZERO, ZERO, win(OFF_YIELD)));

    // R6: the base register store reaches memory while the send before it is pending, so it waits
    // there with the younger addi in execute, which must be dropped and fetched again
    org(E_R6_BUSY);
    put(rv_addi(A5, ZERO, -2048));
    put(rv_sw(A0, ZERO, win(OFF_SEND_OP0)));
    put(rv_sw(A1, ZERO, win(OFF_SEND_OP0 + 4)));
    put(rv_sw(A2, ZERO, win(OFF_SEND_OP0 + 8)));
    put(rv_sw(A3, ZERO, win(OFF_SEND_OP0 + 12)));
    put_li(T2, lo_word(REPLY_ENTRY, 8'h56));
    put(rv_sw(T2, ZERO, win(OFF_SEND_LO)));
    put(rv_sw(A0, ZERO, win(OFF_SEND_HI)));
    put(rv_sw(A1, A5, OFF_SEND_OP0));
    put(rv_addi(S0, S0, 1));
    put(rv_sw(S0, ZERO, win(OFF_SEND_OP0 + 4)));
    put(rv_sw(A1, ZERO, win(OFF_SEND_HI)));
    put(rv_sw(ZERO, ZERO, win(OFF_YIELD)));

    org(E_SPIN_TERM);
    top = here();
    put(rv_addi(A0, A0, -1));
    put(rv_bne(A0, ZERO, (top - here()) * 4));
    put(rv_addi(S0, S0, 1));
    put(rv_sw(ZERO, ZERO, win(OFF_YIELD_TERM)));
  endtask

  // A thread terminates on `lane` while the lane goes on with its slot's event, and an idle thread
  // waits at the head. The other lanes loop with full slots, so only the terminated bank can take
  // it, and its echoes show a context that was lost or loaded twice.
  task terminate_then_reuse(int lane, int doomed, int spinners[$], int next, int waiting);
    int busy[$];
    for (int l = 0; l < LANES; l++) begin
      if (l == lane) begin
        send_event(doomed, E_SPIN_TERM, 40, 0, 0, 0);
      end
      else begin
        busy.push_back(spinners[busy.size()]);
        send_event(busy[$], E_LOOP, 150, thread_area(busy[$]) + 16, l, lo_word(REPLY_ENTRY, 8'h50));
      end
    end
    foreach (busy[i]) send_event(busy[i], E_LOOP, 2, thread_area(busy[i]) + 16, 9, lo_word(REPLY_ENTRY, 8'h51));
    send_event(next, E_ECHO, 32'h100 + lane, lo_word(REPLY_ENTRY, 8'h52), 0, 32'h5200);
    for (int i = 0; i < 3; i++) send_event(waiting, E_ECHO, 32'h10 * i + lane, lo_word(REPLY_ENTRY, 8'h53), 0, 32'h5300 + i);
    wait_quiet($sformatf("terminate on lane %0d, then its bank reused", lane));
  endtask

  // Events that enter an empty queue go straight to the head or head+1 and bring their thread's
  // state along, so each case below is swept over the gap before the body flit until the push
  // has met the grant, yield or terminate of the same thread in every cycle around it.
  task head_bypass();
    int tid;
    int other;
    int tag;

    // companion thread for the head+1 cases
    alloc_known(E_PARK, other);
    wait_quiet("head bypass companion");

    // reallocated ID straight into the head or head+1 of an empty queue
    alloc_known(E_FRESH, tid, lo_word(REPLY_ENTRY, 8'hC0));
    wait_quiet("stale row written");
    for (int gap = 0; gap < 6; gap++) begin
      for (int behind = 0; behind < 2; behind++) begin
        send_event(tid, E_ECHO, 32'h1, lo_word(REPLY_ENTRY, 8'hC1), 32'h1, 32'h0);
        wait_quiet("terminate before reallocation");
        if (behind) send_event(other, E_PARK);
        tag = new_tag();
        check(model.lowest_free() == tid, $sformatf("head bypass: thread %0d is not the lowest free", tid));
        send_packet(1'b1, event_word(E_FRESH, 'hFF, 0), tag, lo_word(REPLY_ENTRY, 8'hC2), 32'h0, 32'h0, gap);
        wait_quiet($sformatf("fresh thread at the head, gap %0d, behind %0d", gap, behind));
      end
    end

    // second event pushed while the first of a new thread is granted or yields
    for (int gap = 0; gap < 20; gap++) begin
      send_event(tid, E_ECHO, 32'h1, lo_word(REPLY_ENTRY, 8'hC3), 32'h1, 32'h0);
      wait_quiet("terminate before the pair");
      tag = new_tag();
      send_alloc(E_FRESH, tag, lo_word(REPLY_ENTRY, 8'hC4), 32'h0, 32'h0);
      send_packet(1'b0, event_word(E_DUMP, tid, 0), 32'h0, lo_word(REPLY_ENTRY, 8'hC5), 32'hC500 + gap, 32'h0, gap);
      wait_quiet($sformatf("event behind an allocation, gap %0d", gap));
    end

    // second event pushed while the thread is granted, yields or terminates
    for (int gap = 0; gap < 24; gap++) begin
      for (int terminate = 0; terminate < 2; terminate++) begin
        send_event(tid, E_ECHO, 32'h10 + gap, lo_word(REPLY_ENTRY, 8'hC6), terminate, 32'hC600 + gap);
        send_packet(1'b0, event_word(E_ECHO, tid, 0), 32'h20 + gap, lo_word(REPLY_ENTRY, 8'hC7), 32'h0, 32'hC700 + gap, gap);
        wait_quiet($sformatf("event behind a %s, gap %0d", terminate ? "terminate" : "yield", gap));
        if (terminate) begin
          alloc_known(E_FRESH, tid, lo_word(REPLY_ENTRY, 8'hC8));
          wait_quiet("thread for the next gap");
        end
      end
    end
    check_counters("head bypass");
  endtask

  task test_hazards();
    int tids[16];
    int doomed[2 * LANES];
    int dead;
    int late;
    int area;

    place_common();
    place_hazard_programs();
    configure(9'h0A1);

    // R4: a burst of allocations on back-to-back flits
    for (int i = 0; i < 10; i++) send_alloc(E_ZERO, new_tag(), thread_area(i), lo_word(REPLY_ENTRY, 8'(i)));
    wait_quiet("allocation burst");
    for (int i = 0; i < 10; i++) begin
      tids[i] = model.tid_of_tag(32'h7A00_0000 + i + 1);
      check(tids[i] == i, $sformatf("R4: burst allocation %0d got thread %0d", i, tids[i]));
    end

    // R4: back-to-back events for one idle thread never overlap
    for (int i = 0; i < 8; i++) send_event(tids[3], E_COUNTER, thread_area(tids[3]), lo_word(REPLY_ENTRY, 8'h33), i, 0);
    wait_quiet("R4 same-thread burst");
    for (int round = 0; round < 4; round++) begin
      for (int i = 0; i < 3; i++) send_event(tids[i], E_COUNTER, thread_area(tids[i]) + 8, lo_word(REPLY_ENTRY), round, i);
      for (int i = 0; i < 3; i++) send_event(tids[i], E_COUNTER, thread_area(tids[i]) + 8, lo_word(REPLY_ENTRY), round, i);
    end
    wait_quiet("R4 interleaved pairs");

    // case 2: a second event in the slot runs in the same bank after a load of a0
    for (int i = 0; i < 6; i++) begin
      send_event(tids[4], E_C2_OLD, thread_area(tids[4]), 32'hD0D0_0000 + i, 32'hE0E0_0000 + i, 32'hF0F0_0000 + i);
      send_event(tids[4], E_C2_NEW, 32'h1111_0000 + i, 32'h2222_0000 + i, 32'h3333_0000 + i, 32'h4444_0000 + i);
    end
    wait_quiet("case 2");

    // R6: window stores through fresh base registers
    for (int i = 0; i < 4; i++) begin
      send_event(tids[5], E_R6_FWD, 32'h5500 + i, lo_word(REPLY_ENTRY, 8'h55), 32'h6600 + i, 32'hBAD0_0000);
      send_event(tids[6], E_R6_LOAD, thread_area(tids[6]) + 32, DATA_BASE + 32'h100 * i, 32'h7700 + i, 32'hBAD1_0000);
    end
    wait_quiet("R6 base registers");
    for (int i = 0; i < 4; i++) send_event(tids[5], E_R6_BUSY, 32'h5600 + i, 32'h5700 + i, 32'h5800 + i, 32'h5900 + i);
    wait_quiet("R6 base register store behind a pending send");
    send_event(tids[7], E_R6_TERM, 0, lo_word(REPLY_ENTRY, 8'h77), 32'h7777, 32'hBAD2_0000);
    wait_quiet("R6 terminate through a base register");
    send_event(tids[7], E_ECHO, 1, lo_word(REPLY_ENTRY), 0, 0);
    wait_quiet("event after the terminate");
    head_bypass();

    // case 4: the owner's slot is full and another lane is free, the head waits for the owner
    area = thread_area(tids[0]) + 16;
    send_event(tids[0], E_LOOP, 300, area, 0, lo_word(REPLY_ENTRY, 8'h40));
    send_event(tids[1], E_LOOP, 60, thread_area(tids[1]) + 16, 0, lo_word(REPLY_ENTRY, 8'h41));
    send_event(tids[2], E_LOOP, 300, thread_area(tids[2]) + 16, 0, lo_word(REPLY_ENTRY, 8'h42));
    send_event(tids[8], E_COUNTER, thread_area(tids[8]), lo_word(REPLY_ENTRY, 8'h48), 0, 0);
    wait_cycles(260);
    send_event(tids[0], E_COUNTER, area, lo_word(REPLY_ENTRY, 8'h40), 1, 0);
    send_event(tids[0], E_COUNTER, area, lo_word(REPLY_ENTRY, 8'h40), 2, 0);
    send_event(tids[9], E_COUNTER, thread_area(tids[9]), lo_word(REPLY_ENTRY, 8'h49), 0, 0);
    wait_quiet("case 4");

    // A terminated bank takes a new thread only once it has drained. Each round leaves every lane
    // in the other bank, because an idle thread loads into the bank its lane did not use last, so
    // two rounds in a row on one lane terminate once in each of its banks. The threads that
    // terminate are allocated first, since an allocation also moves lane 0.
    for (int round = 0; round < 2 * LANES; round++) alloc_known(E_PARK, doomed[round]);
    wait_quiet("threads that will terminate");
    for (int round = 0; round < 2 * LANES; round++)
      terminate_then_reuse(round / 2, doomed[round], '{tids[0], tids[1], tids[2]}, tids[8], tids[9]);

    // case 3: every ID taken, one thread terminates with an event queued and its read outstanding
    for (int i = model.threads_live(); i < 128; i++) send_alloc(E_PARK, new_tag());
    wait_quiet("all IDs taken");
    check(model.lowest_free() < 0, "case 3: IDs left free");
    dead = tids[5];
    bus.rsp_hold_thread = dead;
    send_event(tids[1], E_LOOP, 150, thread_area(tids[1]) + 16, 0, lo_word(REPLY_ENTRY, 8'h41));
    send_event(dead, E_READTERM, 120, DATA_BASE + 32'h700, 32'h0, lo_word(REPLY_ENTRY, 8'h35));
    send_event(dead, E_ECHO, 5, lo_word(REPLY_ENTRY), 0, 0);
    send_event(dead, E_ECHO, 6, lo_word(REPLY_ENTRY), 0, 0);
    send_alloc(E_HELLO, new_tag(), 1, 2, 3);
    wait_cycles(600);
    check(model.unbound.size() == 1, "case 3: the allocation did not wait");
    check(model.state[dead] == THREAD_DEAD, "case 3: model does not hold the thread dead");
    bus.rsp_hold_thread = -1;
    wait_quiet("case 3");
    late = model.tid_of_tag(32'h7A00_0000 + tag_counter);
    check(late == dead, $sformatf("case 3: the waiting allocation got thread %0d, the only free one is %0d", late, dead));
    check_counters("end of hazards");
  endtask

  // TEST: EXHAUST
  localparam int E_WAIT = 'h500;
  localparam int E_REPLY = 'h520;
  localparam int E_RDWAIT = 'h540;

  task place_exhaust_programs();
    // a new thread names itself and waits for a reply
    org(E_WAIT);
    put(rv_lw(T0, ZERO, win(OFF_THREAD_ID)));
    put(rv_sw(T0, ZERO, win(OFF_SEND_OP0)));
    put(rv_sw(A0, ZERO, win(OFF_SEND_OP0 + 4)));
    put(rv_addi(S0, A0, 0));
    put_li(T1, lo_word(HELLO_ENTRY));
    put(rv_sw(T1, ZERO, win(OFF_SEND_LO)));
    put(rv_sw(ZERO, ZERO, win(OFF_SEND_HI)));
    put(rv_sw(ZERO, ZERO, win(OFF_YIELD)));

    // the reply finishes the thread, after a read when a3 is set
    org(E_REPLY);
    put(rv_lw(T0, ZERO, win(OFF_THREAD_ID)));
    put(rv_sw(T0, ZERO, win(OFF_SEND_OP0)));
    put(rv_sw(S0, ZERO, win(OFF_SEND_OP0 + 4)));
    put(rv_sw(A0, ZERO, win(OFF_SEND_OP0 + 8)));
    put(rv_sw(A3, ZERO, win(OFF_SEND_OP0 + 12)));
    put(rv_sw(A2, ZERO, win(OFF_SEND_LO)));
    put(rv_sw(A1, ZERO, win(OFF_SEND_HI)));
    put(rv_beq(A3, ZERO, 16));
    put(rv_sw(A1, ZERO, win(OFF_MEM_ADDR)));
    put_li(T1, E_CONT);
    put(rv_sw(T1, ZERO, win(OFF_MEM_READ)));
    put(rv_sw(ZERO, ZERO, win(OFF_YIELD_TERM)));

    // every event makes a read and yields
    org(E_RDWAIT);
    put(rv_sw(A1, ZERO, win(OFF_MEM_ADDR)));
    put_li(T1, E_CONT);
    put(rv_sw(T1, ZERO, win(OFF_MEM_READ)));
    put(rv_sw(ZERO, ZERO, win(OFF_YIELD)));
  endtask

  task test_exhaust();
    int tid_list[$];
    int waiting_tags[$];
    int bound;
    int first_tag;
    int unsigned starved;

    place_common();
    place_exhaust_programs();
    configure(9'h0F1);

    // R4: every ID terminates with its read outstanding, once on each lane. The two events of a
    // pair start together on idle lanes, so the first runs on lane 0 and the second on lane 1.
    // With the read responses held, every ID must stay taken and an allocation must wait.
    for (int pass = 0; pass < 2; pass++) begin
      int late_tag;
      int base;
      int first;
      int second;
      for (int i = 0; i < 128; i++) send_alloc(E_PARK, new_tag());
      wait_quiet("allocations before reads at termination", 20000);
      check(model.threads_live() == 128, $sformatf("R4: %0d threads live after 128 allocations", model.threads_live()));
      bus.rsp_hold_reads = 1'b1;
      for (int pair = 0; pair < 64; pair++) begin
        first = 2 * pair + pass;
        second = 2 * pair + 1 - pass;
        base = bus.msg_log.size();
        send_event(first, E_READTERM, 8, DATA_BASE + 32'h10 * first, 0, lo_word(REPLY_ENTRY, 8'(first)));
        send_event(second, E_READTERM, 8, DATA_BASE + 32'h10 * second, 0, lo_word(REPLY_ENTRY, 8'(second)));
        for (int wait_count = 0; wait_count < 2000 && bus.msg_log.size() < base + 2; wait_count++) @(posedge bus.clk);
        check(bus.msg_log.size() >= base + 2, $sformatf("R4: no messages from threads %0d and %0d", first, second));
        wait_cycles(24);
      end
      check_counters("R4: every thread terminated with a read outstanding");
      model.alloc_auto = 1'b0;
      late_tag = new_tag();
      send_alloc(E_HELLO_TERM, late_tag, 32'h4A0 + pass, 0, 0);
      wait_cycles(300);
      check(model.tid_of_tag(late_tag) < 0,
            $sformatf("R4: an allocation got thread %0d while every thread had a read outstanding", model.tid_of_tag(late_tag)));
      bus.rsp_hold_reads = 1'b0;
      wait_quiet("R4: held responses", 20000);
      model.alloc_auto = 1'b1;
      check_counters("R4: after the held responses");
    end
    clear_flags();

    // every ID taken, each thread waiting for a reply
    first_tag = tag_counter + 1;
    for (int i = 0; i < 128; i++) send_alloc(E_WAIT, new_tag());
    wait_quiet("128 allocations", 20000);
    for (int i = 0; i < 128; i++) begin
      tid_list.push_back(model.tid_of_tag(32'h7A00_0000 + first_tag + i));
      check(tid_list[i] == i, $sformatf("allocation %0d of 128 got thread %0d", i, tid_list[i]));
    end

    // R3: allocations wait in class 1 while class 0 keeps flowing
    model.alloc_auto = 1'b0;
    for (int i = 0; i < 6; i++) begin
      waiting_tags.push_back(new_tag());
      send_alloc(E_HELLO, waiting_tags[i], 32'h600 + i, 0, 0);
    end
    wait_cycles(300);
    check(bus.tx_credit[1] == 0, $sformatf("R3: the router holds %0d class 1 credits while allocations wait", bus.tx_credit[1]));

    // R2: three events for every thread at once, each making a read, so the queue fills up
    bus.rsp_delay_min = 150;
    bus.rsp_delay_max = 400;
    bus.rsp_reorder = 1'b1;
    starved = bus.tx_starved[0];
    for (int round = 0; round < 3; round++) begin
      for (int i = 0; i < 128; i++) send_event(tid_list[i], E_RDWAIT, round + 1, DATA_BASE + 32'h10 * i + 32'h800 * round, 0, 0);
    end
    wait_quiet("R2 reads with a full queue", 20000, 48, 1'b1);
    starved = bus.tx_starved[0] - starved;
    $display("exhaust: class 0 flits waited %0d cycles for credits while reads were outstanding", starved);
    check(starved > 500, "R2: the queue never filled, so the case was not reached");
    foreach (waiting_tags[i])
      check(model.tid_of_tag(waiting_tags[i]) < 0, "R3: an allocation went through while every ID was taken");
    check_counters("after the reads");

    // Replies enter and finish the threads. The first sixteen terminate with a read outstanding,
    // and their IDs must stay taken until the gateway answers.
    bus.rsp_delay_min = 600;
    bus.rsp_delay_max = 700;
    for (int i = 0; i < 16; i++) send_event(tid_list[i], E_REPLY, i, DATA_BASE + 32'h40 * i, lo_word(REPLY_ENTRY, 8'(i)), 1);
    for (int i = 0; i < 16; i++) send_event(tid_list[i], E_ECHO, i, lo_word(REPLY_ENTRY), 0, 0);
    wait_cycles(200);
    for (int i = 16; i < 128; i++) send_event(tid_list[i], E_REPLY, i, DATA_BASE + 32'h40 * i, lo_word(REPLY_ENTRY, 8'(i)), 0);
    wait_quiet("replies", 20000);
    foreach (waiting_tags[i]) begin
      bound = model.tid_of_tag(waiting_tags[i]);
      check(bound >= 16, $sformatf("waiting allocation %0d got thread %0d", i, bound));
    end
    check_counters("after replies");

    // IDs come back for new allocations
    model.alloc_auto = 1'b1;
    bus.rsp_delay_min = 2;
    bus.rsp_delay_max = 20;
    for (int i = 0; i < 40; i++) send_alloc(E_WAIT, new_tag());
    wait_quiet("reallocations", 20000);
    check_counters("end of exhaust");
  endtask

  // TEST: THROUGHPUT
  localparam int E_WORK = 'h600;
  localparam int WORK_PROGRAMS = 6;
  localparam int E_BANK = 'h700;
  localparam int E_BURST = 'h740;             // 96 stores of a0 to a1, event word a3
  localparam int E_LATE_STORE = 'h7C0;        // a2 turns, one store of a0 to a1, event word a3
  localparam int E_HOPS = 'h683;              // a0 turns of eight jumps, event word a3

  // Work events are 16 instructions each and straight-line: 13 ALU instructions, then SEND_LO,
  // SEND_HI and YIELD. Entry points sit one to three words past a line boundary, and the ALU
  // chain carries per-thread state in s0 and s1.
  function int work_entry(int p);
    return E_WORK + 20 * p + 1 + p % 3;
  endfunction

  task place_work();
    for (int p = 0; p < WORK_PROGRAMS; p++) begin
      org(work_entry(p));
      put(rv_add(T0, A0, S0));
      put(rv_xor(T1, A1, S1));
      put(rv_addi(T2, T0, p + 1));
      put(rv_sll(A4, T1, A2));
      put(rv_sub(A5, T2, A4));
      put(rv_or(T0, A5, A3));
      put(rv_srai(T1, T0, p + 2));
      put(rv_and(T2, T1, A0));
      put(rv_sltu(A4, T2, A1));
      put(rv_add(S0, S0, T0));
      put(rv_xori(S1, S1, 'h35 + p));
      put(rv_add(A5, A5, A4));
      put(rv_add(A5, A5, S0));
      put(rv_sw(A3, ZERO, win(OFF_SEND_LO)));
      put(rv_sw(A5, ZERO, win(OFF_SEND_HI)));
      put(rv_sw(ZERO, ZERO, win(OFF_YIELD)));
    end
  endtask

  // back-to-back stores into one bank
  task place_bank();
    org(E_BANK);
    put(rv_sw(A1, A0, 0));
    put(rv_sw(A2, A0, 4));
    put(rv_sw(A3, A0, 8));
    put(rv_sw(A1, A0, 32));
    put(rv_sb(A2, A0, 33));
    put(rv_sh(A3, A0, 2));
    put(rv_sw(A2, A0, 40));
    put(rv_lw(T0, A0, 0));
    put(rv_lw(T1, A0, 32));
    put(rv_sw(T1, A0, 12));
    put(rv_lw(T2, A0, 12));
    put(rv_lw(S0, A0, 40));
    put(rv_sw(T0, ZERO, win(OFF_SEND_OP0)));
    put(rv_sw(T1, ZERO, win(OFF_SEND_OP0 + 4)));
    put(rv_sw(T2, ZERO, win(OFF_SEND_OP0 + 8)));
    put(rv_sw(S0, ZERO, win(OFF_SEND_OP0 + 12)));
    put_li(T0, lo_word(REPLY_ENTRY, 8'h0B));
    put(rv_sw(T0, ZERO, win(OFF_SEND_LO)));
    put(rv_sw(A0, ZERO, win(OFF_SEND_HI)));
    put(rv_sw(ZERO, ZERO, win(OFF_YIELD)));
  endtask

  // Both send their thread ID in operand 0 as soon as their stores are done.
  task place_contention();
    int top;
    org(E_BURST);
    for (int k = 0; k < 96; k++) put(rv_sw(A0, A1, 0));
    put(rv_lw(T0, ZERO, win(OFF_THREAD_ID)));
    put(rv_sw(T0, ZERO, win(OFF_SEND_OP0)));
    put(rv_sw(A3, ZERO, win(OFF_SEND_LO)));
    put(rv_sw(ZERO, ZERO, win(OFF_SEND_HI)));
    put(rv_sw(ZERO, ZERO, win(OFF_YIELD)));

    org(E_LATE_STORE);
    top = here();
    put(rv_addi(A2, A2, -1));
    put(rv_bne(A2, ZERO, (top - here()) * 4));
    put(rv_sw(A0, A1, 0));
    put(rv_lw(T0, ZERO, win(OFF_THREAD_ID)));
    put(rv_sw(T0, ZERO, win(OFF_SEND_OP0)));
    put(rv_sw(A3, ZERO, win(OFF_SEND_LO)));
    put(rv_sw(ZERO, ZERO, win(OFF_SEND_HI)));
    put(rv_sw(ZERO, ZERO, win(OFF_YIELD)));
  endtask

  // Every jump lands on the last word of a line that the lane has not buffered, so the loop reads
  // two lines from the cache in every four cycles.
  task place_hops();
    for (int k = 0; k < 8; k++) begin
      org(E_HOPS + 8 * k);
      put(rv_addi(S0, S0, 1));
      put(rv_jal(ZERO, 28));
    end
    org(E_HOPS + 64);
    put(rv_addi(A0, A0, -1));
    put(rv_bne(A0, ZERO, (E_HOPS - here()) * 4));
    put(rv_sw(A3, ZERO, win(OFF_SEND_LO)));
    put(rv_sw(A0, ZERO, win(OFF_SEND_HI)));
    put(rv_sw(ZERO, ZERO, win(OFF_YIELD)));
  endtask

  // R1 under fetch contention: lane 1 runs sixteen work events of one thread back to back while
  // lane 0 runs the jump loop. Each work event reads five lines, so the lanes ask for 1/2 + 5/17 =
  // 0.79 lines per cycle, less than the 0.84 of three lanes of 16-instruction events, and lane 1
  // must still reach 16/17 instructions per cycle on average. The check allows 1% below that, as
  // for the same-thread pairs. The start of the work events moves over sixteen cycles of the loop.
  task check_work_beside_hops();
    int hop_tid;
    int work_tid;
    int base;
    int timed;
    int off_count;
    longint first;
    longint last;
    longint span;
    real rate;

    hop_tid = 0;
    work_tid = 1;
    place_hops();
    send_event(hop_tid, E_HOPS, 2, 0, 0, lo_word(REPLY_ENTRY, 8'hB8));
    wait_quiet("jump loop warm-up");

    timed = 0;
    off_count = 0;
    span = 0;
    for (int shift = 0; shift < 16; shift++) begin
      base = bus.msg_log.size();
      send_event(hop_tid, E_HOPS, 12, 0, 0, lo_word(REPLY_ENTRY, 8'hB8));
      wait_cycles(shift);
      for (int e = 0; e < 16; e++)
        send_event(work_tid, work_entry((e + shift) % WORK_PROGRAMS), e, 2, 3, lo_word(REPLY_ENTRY, 8'hC1));
      wait_quiet("work beside the jump loop");

      // time the work events, which must all end before the loop does
      first = -1;
      last = -1;
      for (int i = base; i < bus.msg_log.size(); i++) begin
        if (bus.msg_log[i].head[31:24] == 8'hB8) begin
          check(i == bus.msg_log.size() - 1, $sformatf("R1: the jump loop ended before the work events on lane 1, shift %0d", shift));
        end
        else if (bus.msg_log[i].head[31:24] == 8'hC1) begin
          if (last >= 0) begin
            timed++;
            if (bus.msg_log[i].head_edge - last != 17) off_count++;
          end
          else begin
            first = bus.msg_log[i].head_edge;
          end
          last = bus.msg_log[i].head_edge;
        end
      end
      span += last - first;
    end
    rate = 16.0 * timed / real'(span);
    $display("throughput: %0d work events on lane 1 beside the jump loop in %0d cycles, %f instructions per cycle, %0d events other than 17 cycles",
             timed, span, rate, off_count);
    check(timed == 16 * 15 && rate >= 0.99 * 16.0 / 17.0,
          $sformatf("R1: %0d work events on lane 1 beside a jump loop on lane 0 ran at %f instructions per cycle, 16/17 allowed",
                    timed, rate));
  endtask

  // Program p enters at word p % 4 of line A and yields at word p / 4 of line A + 2. Line A + 3
  // is never run, and the evict program on the cache index of A + 3 pushes it out of the cache.
  localparam int E_STOP = 'hCC0;
  localparam int STOP_PROGRAMS = 16;
  localparam int STOP_PITCH = 20;             // five lines
  localparam int STOP_EVICT = 'h400;          // words to a line on the same cache index

  function int stop_entry(int p);
    return E_STOP + STOP_PITCH * p + p % 4;
  endfunction

  function int stop_guard(int p);
    return (E_STOP + STOP_PITCH * p + 12) / 4;
  endfunction

  task place_stop();
    int yield_word;
    for (int p = 0; p < STOP_PROGRAMS; p++) begin
      yield_word = E_STOP + STOP_PITCH * p + 8 + p / 4;
      org(stop_entry(p));
      while (here() < yield_word - 2) put(rv_addi(S0, S0, p + 1));
      put(rv_sw(A3, ZERO, win(OFF_SEND_LO)));
      put(rv_sw(S0, ZERO, win(OFF_SEND_HI)));
      put(rv_sw(ZERO, ZERO, win(OFF_YIELD)));
      while (here() < 4 * stop_guard(p)) put(rv_addi(S1, S1, 1));
      org(4 * stop_guard(p) + STOP_EVICT);
      put(rv_sw(ZERO, ZERO, win(OFF_YIELD)));
    end
  endtask

  // With the yield line in a line buffer, fetch must not read the line after it. One lane runs
  // the two-line span loop from its own buffers, which reads no lines, while the yield programs
  // run on the other, and the lanes swap from pass to pass. The orders and start offsets vary the
  // line buffer that takes each yield line.
  task stop_pass(int pass, int order);
    int loop_lane;
    int stop_tid;
    loop_lane = pass % 2;
    stop_tid = 3;

    // a parked event holds lane 0 while the loop is granted
    if (loop_lane == 1) send_event(4, E_PARK, 0, 0, 0, 0);
    send_event(2, E_SPAN, 120, 0, 0, lo_word(REPLY_ENTRY, 8'hB9));
    wait_cycles(pass % 5);
    for (int e = 0; e < STOP_PROGRAMS; e++)
      send_event(stop_tid, stop_entry((order * e + pass) % STOP_PROGRAMS), e, 0, 0, lo_word(REPLY_ENTRY, 8'hC2));
    wait_quiet("yield programs");
  endtask

  task check_fetch_stops_at_yield();
    int fills_before;
    place_fetch_programs();
    place_stop();

    // warm the cache, then push the line after every yield out of it
    stop_pass(0, 1);
    for (int p = 0; p < STOP_PROGRAMS; p++) send_event(5, 4 * stop_guard(p) + STOP_EVICT, 0, 0, 0, 0);
    wait_quiet("evict lines");

    for (int p = 0; p < STOP_PROGRAMS; p++) bus.fill_guard[stop_guard(p)] = 1'b1;
    fills_before = bus.fills_seen;
    for (int pass = 0; pass < 12; pass++) stop_pass(pass, pass < 4 ? 1 : pass < 8 ? 5 : 7);
    bus.fill_guard.delete();
    $display("throughput: %0d fills while the yield programs ran on a warm cache", bus.fills_seen - fills_before);
  endtask

  // REFETCHED CODE
  localparam int E_MARK_A = 'hC00;            // byte 0x3000, cache indexes 0 to 2
  localparam int E_MARK_B = 'h1000;           // byte 0x4000, the same indexes
  localparam int MARK_WORDS = 12;
  localparam logic [15:0] MARK_BASE = 16'h0007;

  // Each of the three lines writes the mark into its own operand, so a stale copy of any line
  // shows in the message. Operand 3 is a0 and the event word's low half a1.
  function void place_marked(int entry, int mark);
    org(entry);
    put(rv_addi(T0, ZERO, mark));
    put(rv_sw(T0, ZERO, win(OFF_SEND_OP0)));
    put(rv_sw(A1, ZERO, win(OFF_SEND_LO)));
    put(rv_sw(A0, ZERO, win(OFF_SEND_OP0 + 12)));
    put(rv_addi(T1, ZERO, mark));
    put(rv_sw(T1, ZERO, win(OFF_SEND_OP0 + 4)));
    put(rv_nop());
    put(rv_nop());
    put(rv_addi(T2, ZERO, mark));
    put(rv_sw(T2, ZERO, win(OFF_SEND_OP0 + 8)));
    put(rv_sw(ZERO, ZERO, win(OFF_SEND_HI)));
    put(rv_sw(ZERO, ZERO, win(OFF_YIELD)));
  endfunction

  function void keep_marked(logic [15:0] code_base);
    for (int w = 0; w < MARK_WORDS; w++) bus.code_memory[int'({code_base, 14'b0}) + E_MARK_A + w] = model.code[E_MARK_A + w];
  endfunction

  // Runs one marked program for thread `tid`, alone on the tile, so it starts on lane 0.
  task marked_run(int tid, int entry, int mark, int serial, string what, output int fills);
    int index;
    int found;
    int fills_before;
    index = bus.msg_log.size();
    fills_before = bus.fills_seen;
    send_event(tid, entry, serial, lo_word(REPLY_ENTRY, 8'hC7), 0, 0);
    wait_quiet(what);
    fills = bus.fills_seen - fills_before;
    found = -1;
    for (int i = index; i < bus.msg_log.size(); i++) begin
      if (bus.msg_log[i].body[127:96] == serial) found = i;
    end
    check(found >= 0, $sformatf("%s: no message", what));
    if (found >= 0) begin
      check(bus.msg_log[found].body[95:0] == {3{32'(mark)}},
            $sformatf("%s: the lines of entry 0x%0h put %0d, %0d and %0d in the message, the last fills wrote %0d",
                      what, entry, bus.msg_log[found].body[31:0], bus.msg_log[found].body[63:32],
                      bus.msg_log[found].body[95:64], mark));
    end
  endtask

  // A runs twice on lane 0, its code changes in memory, B's fills take A's cache indexes, and A
  // must then run as the new fills wrote it. With move_base, the new code is the same offsets under
  // another CODE_BASE and the memory under the old base keeps the old code.
  task check_refetch(bit move_base);
    int tid;
    int fills;
    string what;

    what = move_base ? "CODE_BASE moved" : "code rewritten";
    core_reset(1'b1);
    axi_write(12'h004, 32'h0C1);
    place_marked(E_MARK_A, 1);
    place_marked(E_MARK_B, 11);
    if (move_base) begin
      keep_marked(16'h0000);
      place_marked(E_MARK_A, 2);
      keep_marked(MARK_BASE);
      place_marked(E_MARK_A, 1);
    end
    alloc_known(E_PARK, tid);
    wait_quiet("refetch thread");

    marked_run(tid, E_MARK_A, 1, 1, $sformatf("%s, A from a cold cache", what), fills);
    check(fills > 0, $sformatf("%s: A's first run made no fill", what));
    marked_run(tid, E_MARK_A, 1, 2, $sformatf("%s, A again", what), fills);
    check(fills == 0, $sformatf("%s: A's second run made %0d fills on a warm cache", what, fills));

    if (move_base) set_code_base(MARK_BASE);
    place_marked(E_MARK_A, 2);
    marked_run(tid, E_MARK_B, 11, 3, $sformatf("%s, B on A's cache indexes", what), fills);
    for (int run = 0; run < 3; run++) begin
      marked_run(tid, E_MARK_A, 2, 4 + run, $sformatf("%s, A run %0d after B", what, run), fills);
      if (run == 0) $display("throughput: %s, A after B made %0d fills", what, fills);
    end
    bus.code_memory.delete();
  endtask

  // Keeps the router fed with work events while fewer than work_backlog are unfinished, so that
  // the slots stay full and a measurement sees only events of its own phase. Every
  // pair_every-th event is followed by a second one for the same thread.
  int work_threads;
  int work_sent;
  int work_backlog;
  int unsigned work_base;
  int pair_every;
  bit work_run;

  task work_feeder();
    int next_thread;
    int choice;
    next_thread = 0;
    work_sent = 0;
    work_base = model.msgs_matched;
    while (work_run) begin
      @(posedge bus.clk);
      while (work_run && bus.tx_queue[0].size() < 6 && work_sent - int'(model.msgs_matched - work_base) < work_backlog) begin
        choice = $urandom_range(0, WORK_PROGRAMS - 1);
        send_event(next_thread, work_entry(choice), $urandom(), $urandom(), $urandom_range(0, 7),
                   lo_word(REPLY_ENTRY, 8'(next_thread)));
        work_sent++;
        if (pair_every > 0 && work_sent % pair_every == 0) begin
          send_event(next_thread, work_entry((choice + 1) % WORK_PROGRAMS), $urandom(), $urandom(),
                     $urandom_range(0, 7), lo_word(REPLY_ENTRY, 8'(next_thread)));
          work_sent++;
        end
        next_thread = (next_thread + 1) % work_threads;
      end
    end
  endtask

  // Every work event sends one message, so completions are counted at msg_out. The span is a
  // whole number of messages from every lane, which makes the figure exact for periodic lanes.
  task measure_ipc(int pairs, int skip, int span, output real ipc);
    int start_index;
    longint first_edge;
    longint last_edge;
    pair_every = pairs;
    work_run = 1'b1;
    bus.msg_log.delete();
    fork
      work_feeder();
    join_none
    start_index = skip;
    while (bus.msg_log.size() < start_index + span + 1) @(posedge bus.clk);
    first_edge = bus.msg_log[start_index].head_edge;
    last_edge = bus.msg_log[start_index + span].head_edge;
    ipc = 16.0 * span / real'(last_edge - first_edge);
  endtask

  task stop_work(string where);
    work_run = 1'b0;
    wait_quiet(where, 20000);
  endtask

  task test_throughput();
    int tid;
    real ipc;
    real ipc_pairs;
    real ipc_counters;
    logic [31:0] instr_start;
    logic [31:0] cycle_start;
    logic [31:0] instr_end;
    logic [31:0] cycle_end;

    place_common();
    place_work();
    place_bank();
    place_contention();
    configure(9'h0C1);
    work_threads = 12;
    work_backlog = 16;
    for (int i = 0; i < work_threads; i++) alloc_known(E_PARK, tid);
    wait_quiet("allocations");

    // warm the cache with one pass over every work program
    for (int p = 0; p < WORK_PROGRAMS; p++) send_event(p, work_entry(p), 1, 2, 3, lo_word(REPLY_ENTRY));
    wait_quiet("cache warm-up");

    // main mix: every third event is followed by another for the same thread
    axi_read(12'h030, instr_start);
    axi_read(12'h034, cycle_start);
    measure_ipc(3, 150, 300 * LANES, ipc);
    axi_read(12'h030, instr_end);
    axi_read(12'h034, cycle_end);
    ipc_counters = real'(instr_end - instr_start) / real'(cycle_end - cycle_start);
    $display("throughput: main mix, ipc %f from completions, %f from INSTR_COUNT and CYCLE_COUNT", ipc, ipc_counters);
    check(ipc_counters > ipc * 0.97 && ipc_counters < ipc * 1.03,
          $sformatf("INSTR_COUNT/CYCLE_COUNT gives ipc %f, completions give %f", ipc_counters, ipc));
    stop_work("main mix drain");
    check_counters("after the main mix");

    // R1: every event is one of a same-thread pair. The check allows 1% below 16/17 so that it
    // catches head-of-line waits on the owner lane, while the goal itself is judged from the figure.
    measure_ipc(1, 150, 120 * LANES, ipc_pairs);
    $display("throughput: same-thread pairs, ipc %f", ipc_pairs);
    check(ipc_pairs / LANES >= 0.99 * 16.0 / 17.0,
          $sformatf("R1: same-thread pairs run at %f instructions per cycle and lane, the mix allows 16/17", ipc_pairs / LANES));
    stop_work("pairs drain");
    check_work_beside_hops();
    check_fetch_stops_at_yield();

    // back-to-back stores to one scratchpad bank from every lane
    for (int round = 0; round < 20; round++) begin
      for (int t = 0; t < 6; t++)
        send_event(t, E_BANK, 32'h0800 + 32'h80 * t, 32'h1000_0000 * t + round, 32'h0202_0000 + round, 32'h3333_0000 + t);
    end
    wait_quiet("bank stores", 20000);

    // R2: one lane stores to one word of bank 0 in every cycle while the other lane makes a single
    // store there. Round robin lets the single store in within a cycle, so its message leaves
    // well before the end of the burst, whichever lane runs the burst. The first event of a pair
    // goes to lane 0, and the single store waits ten loop turns to land inside the burst.
    send_event(0, E_BURST, 32'h5100_0000, 32'h1800, 0, lo_word(REPLY_ENTRY, 8'h00));
    send_event(1, E_LATE_STORE, 32'h5200_0000, 32'h1800, 1, lo_word(REPLY_ENTRY, 8'h01));
    wait_quiet("bank 0 warm-up");
    for (int burst_lane = 0; burst_lane < LANES; burst_lane++) begin
      int base;
      int burst_at;
      int single_at;
      base = bus.msg_log.size();
      if (burst_lane == 0) begin
        send_event(0, E_BURST, 32'h5300_0000, 32'h1800, 0, lo_word(REPLY_ENTRY, 8'h00));
        send_event(1, E_LATE_STORE, 32'h5400_0000, 32'h1800, 10, lo_word(REPLY_ENTRY, 8'h01));
      end
      else begin
        send_event(1, E_LATE_STORE, 32'h5500_0000, 32'h1800, 10, lo_word(REPLY_ENTRY, 8'h01));
        send_event(0, E_BURST, 32'h5600_0000, 32'h1800, 0, lo_word(REPLY_ENTRY, 8'h00));
      end
      wait_quiet("bank 0 contention");
      burst_at = -1;
      single_at = -1;
      for (int i = base; i < bus.msg_log.size(); i++) begin
        if (bus.msg_log[i].body[31:0] == 0) burst_at = i;
        if (bus.msg_log[i].body[31:0] == 1) single_at = i;
      end
      check(single_at >= 0 && burst_at > single_at,
            $sformatf("R2: with the burst on lane %0d, the single store's message is number %0d and the burst's %0d",
                      burst_lane, single_at - base, burst_at - base));
      if (single_at >= 0 && burst_at >= 0)
        $display("throughput: bank 0 burst on lane %0d, single store's message %0d cycles ahead", burst_lane,
                 bus.msg_log[burst_at].head_edge - bus.msg_log[single_at].head_edge);
    end

    check_counters("end of throughput");
    check_refetch(1'b0);
    check_refetch(1'b1);
    check_counters("after refetched code");

    $display("FIGURE ipc %0.4f", ipc);
    $display("FIGURE lanes %0d", LANES);
  endtask

  // TEST: LATENCY
  localparam int E_LAT = 'h800;
  localparam int E_PREP = 'h810;
  localparam int E_FILL = 'h820;              // a2 words from address a1, counting from a0
  localparam int E_PROBE = 'h830;             // stores a1 at a0, then loads from a2, a3 and a2 + 4
  localparam int E_READ4 = 'h850;             // sends the four words at a0, event word a1
  localparam logic [31:0] PROBE_AREA = 32'h0C00;

  task place_load_programs();
    int top;
    org(E_FILL);
    top = here();
    put(rv_sw(A0, A1, 0));
    put(rv_addi(A0, A0, 'h135));
    put(rv_addi(A1, A1, 4));
    put(rv_addi(A2, A2, -1));
    put(rv_bne(A2, ZERO, (top - here()) * 4));
    put_li(T0, lo_word(REPLY_ENTRY, 8'hB1));
    put(rv_sw(T0, ZERO, win(OFF_SEND_LO)));
    put(rv_sw(A0, ZERO, win(OFF_SEND_HI)));
    put(rv_sw(ZERO, ZERO, win(OFF_YIELD)));

    org(E_PROBE);
    put(rv_sw(A1, A0, 0));
    put(rv_lw(T0, A2, 0));
    put(rv_lw(T1, A3, 0));
    put(rv_lw(T2, A2, 4));
    put(rv_sw(T0, ZERO, win(OFF_SEND_OP0)));
    put(rv_sw(T1, ZERO, win(OFF_SEND_OP0 + 4)));
    put(rv_sw(T2, ZERO, win(OFF_SEND_OP0 + 8)));
    put(rv_sw(A1, ZERO, win(OFF_SEND_OP0 + 12)));
    put_li(T0, lo_word(REPLY_ENTRY, 8'hB2));
    put(rv_sw(T0, ZERO, win(OFF_SEND_LO)));
    put(rv_sw(A0, ZERO, win(OFF_SEND_HI)));
    put(rv_sw(ZERO, ZERO, win(OFF_YIELD)));

    org(E_READ4);
    put(rv_lw(T0, A0, 0));
    put(rv_lw(T1, A0, 4));
    put(rv_lw(T2, A0, 8));
    put(rv_lw(S0, A0, 12));
    put(rv_sw(T0, ZERO, win(OFF_SEND_OP0)));
    put(rv_sw(T1, ZERO, win(OFF_SEND_OP0 + 4)));
    put(rv_sw(T2, ZERO, win(OFF_SEND_OP0 + 8)));
    put(rv_sw(S0, ZERO, win(OFF_SEND_OP0 + 12)));
    put(rv_sw(A1, ZERO, win(OFF_SEND_LO)));
    put(rv_sw(A0, ZERO, win(OFF_SEND_HI)));
    put(rv_sw(ZERO, ZERO, win(OFF_YIELD)));
  endtask

  // Edges from the body flit of an E_PROBE event to the head flit of its message
  task timed_probe(int tid, logic [31:0] store_address, logic [31:0] data, logic [31:0] first,
                   logic [31:0] second, output int cycles);
    longint accepted;
    int index;
    index = bus.msg_log.size();
    send_event(tid, E_PROBE, store_address, data, first, second);
    while (tx_pending() > 0) @(posedge bus.clk);
    accepted = bus.tx_last_body_edge;
    forever begin
      while (bus.msg_log.size() <= index) @(posedge bus.clk);
      if (bus.msg_log[index].head[31:24] == 8'hB2) break;
      index++;
    end
    cycles = int'(bus.msg_log[index].head_edge - accepted);
    wait_cycles(40);
  endtask

  // A load is served in the cycle it asks and the row buffer is written back in free cycles, so
  // loads that miss a dirty buffer take as long as loads that hit it. Consecutive probes alternate
  // between the register banks of the lane, whose start may differ by a cycle, so each kind is
  // timed once in each bank and the sums are compared.
  task check_load_timing();
    int probe;
    int spinners[$];
    int spinner;
    int warm;
    int cycles;
    int hit_cycles;
    int miss_cycles;
    logic [31:0] row_a;
    logic [31:0] data;

    place_load_programs();
    for (int i = 0; i < LANES - 1; i++) begin
      alloc_known(E_ZERO, spinner, thread_area(model.lowest_free()), lo_word(REPLY_ENTRY));
      spinners.push_back(spinner);
    end
    alloc_known(E_PARK, probe);
    wait_quiet("probe threads");
    send_event(probe, E_FILL, 32'hC0DE_0001, PROBE_AREA, 32 * LANES, 0);
    wait_quiet("probe areas filled");

    for (int lane = 0; lane < LANES; lane++) begin
      // lower lanes kept busy, so that the probe thread comes to this one
      for (int j = 0; j < lane; j++) send_event(spinners[j], E_LOOP, 300, thread_area(spinners[j]) + 16, j, lo_word(REPLY_ENTRY, 8'hB3));
      wait_cycles(40);
      row_a = PROBE_AREA + 32'h80 * lane;
      timed_probe(probe, row_a, 32'h5A00_0000 + lane, row_a + 8, row_a + 4, warm);
      for (int bank = 0; bank < 2; bank++) begin
        row_a = PROBE_AREA + 32'h80 * lane + 32'h10 * bank;
        hit_cycles = 0;
        miss_cycles = 0;
        for (int kind = 0; kind < 4; kind++) begin
          data = 32'h5A00_0000 + 32'h1000 * lane + 32'h100 * bank + kind;
          if (kind == 0 || kind == 3) begin
            timed_probe(probe, row_a, data, row_a + 8, row_a + 4, cycles);
            hit_cycles += cycles;
          end
          else begin
            timed_probe(probe, row_a, data, row_a + 32'h20, row_a + 32'h40, cycles);
            miss_cycles += cycles;
          end
        end
        $display("latency: lane %0d scratchpad bank %0d, two probes hitting the row buffer %0d cycles, two missing it %0d", lane, bank, hit_cycles, miss_cycles);
        check(miss_cycles == hit_cycles,
              $sformatf("lane %0d bank %0d: loads that miss a dirty row buffer took %0d cycles over two probes, loads that hit it %0d", lane, bank, miss_cycles, hit_cycles));
      end
      wait_quiet($sformatf("load timing on lane %0d", lane));
    end

    // A load never changes memory, so every word of the probe areas still reads as written.
    for (int offset = 0; offset < 128 * LANES; offset += 16) send_event(probe, E_READ4, PROBE_AREA + offset, lo_word(REPLY_ENTRY, 8'hB4), 0, 0);
    wait_quiet("probe areas read back");
  endtask

  // A loop of three instructions that crosses from one line into the next, and a loop over ten
  // lines that reads a new line every fourth cycle.
  localparam int E_SPAN = 'h882;              // a0 turns adding to s0, event word a3
  localparam int E_STREAM = 'h8C0;            // a0 turns over 40 ALU instructions, event word a3

  task place_fetch_programs();
    int top;
    org(E_SPAN);
    top = here();
    put(rv_addi(S0, S0, 3));
    put(rv_addi(A0, A0, -1));
    put(rv_bne(A0, ZERO, (top - here()) * 4));
    put(rv_sw(A3, ZERO, win(OFF_SEND_LO)));
    put(rv_sw(S0, ZERO, win(OFF_SEND_HI)));
    put(rv_sw(ZERO, ZERO, win(OFF_YIELD)));

    org(E_STREAM);
    top = here();
    for (int k = 0; k < 38; k++) put(rv_addi(S1, S1, k + 1));
    put(rv_addi(A0, A0, -1));
    put(rv_bne(A0, ZERO, (top - here()) * 4));
    put(rv_sw(A3, ZERO, win(OFF_SEND_LO)));
    put(rv_sw(S1, ZERO, win(OFF_SEND_HI)));
    put(rv_sw(ZERO, ZERO, win(OFF_YIELD)));
  endtask

  // Edges from the body flit of an E_SPAN event to the head flit of its message
  task timed_span(int tid, int turns, logic [7:0] tag, bit with_stream, int stream_tid, output int cycles);
    longint accepted;
    int index;
    index = bus.msg_log.size();
    send_event(tid, E_SPAN, turns, 0, 0, lo_word(REPLY_ENTRY, tag));
    while (tx_pending() > 0) @(posedge bus.clk);
    accepted = bus.tx_last_body_edge;
    if (with_stream) send_event(stream_tid, E_STREAM, turns / 6 + 5, 0, 0, lo_word(REPLY_ENTRY, 8'hB7));
    forever begin
      while (bus.msg_log.size() <= index) @(posedge bus.clk);
      if (bus.msg_log[index].head[31:24] == tag) break;
      index++;
    end
    cycles = int'(bus.msg_log[index].head_edge - accepted);
    wait_quiet("span loop", 20000);
  endtask

  // The span loop runs on lane 0 and its two lines stay in that lane's line buffers, so the other
  // lane's cache reads must not slow its turns. The start of the other lane's event can cost lane 0
  // a cycle, so the check compares the time that 200 more turns add rather than whole runs.
  task check_fetch_sharing();
    int span_tid;
    int stream_tid;
    int alone [2];
    int shared [2];

    place_fetch_programs();
    alloc_known(E_PARK, span_tid);
    alloc_known(E_PARK, stream_tid);
    wait_quiet("span threads");
    // warm the cache with both loops
    timed_span(span_tid, 10, 8'hB5, 1'b1, stream_tid, alone[0]);
    for (int run = 0; run < 2; run++) begin
      timed_span(span_tid, 100 + 200 * run, 8'hB5, 1'b0, stream_tid, alone[run]);
      timed_span(span_tid, 100 + 200 * run, 8'hB6, 1'b1, stream_tid, shared[run]);
      $display("latency: %0d turns of a two-line loop on lane 0 take %0d cycles alone, %0d beside a ten-line loop on lane 1",
               100 + 200 * run, alone[run], shared[run]);
    end
    check(shared[1] - shared[0] == alone[1] - alone[0],
          $sformatf("200 turns of a two-line loop on lane 0 took %0d cycles beside a ten-line loop on lane 1, %0d alone",
                    shared[1] - shared[0], alone[1] - alone[0]));
  endtask

  task latency_one(int tid, bit allocate, string what, output int head_to_issue);
    longint accepted;
    int log_start;
    log_start = bus.msg_log.size();
    if (allocate) send_alloc(E_LAT, new_tag(), 32'hA1A1_0000, 32'h0, 32'h0);
    else send_event(tid, E_LAT, 32'hA0A0_0000, 32'hA1A1_0000, 0, 0);
    while (tx_pending() > 0) @(posedge bus.clk);
    accepted = bus.tx_last_body_edge;
    while (bus.msg_log.size() == log_start) @(posedge bus.clk);
    head_to_issue = int'(bus.msg_log[log_start].head_edge - 1 - accepted) - 4;
    $display("latency: %s, body accepted at edge %0d, head flit from edge %0d, head_to_issue %0d",
             what, accepted, bus.msg_log[log_start].head_edge - 1, head_to_issue);
  endtask

  // Programs of a rival thread that starts on lane 0 just before a timed event, and two copies of
  // E_LAT for the timed events. The miss program takes turns between two lines of one cache index,
  // so that its entry line has always just left the cache.
  localparam int E_RIVAL_STRAIGHT = 'h980;    // 15 ALU instructions from the first word of a line
  localparam int E_RIVAL_EDGE = 'h993;        // 12 ALU instructions from the last word of a line
  localparam int E_LAT_B = 'h9A0;             // as E_LAT
  localparam int E_LAT_C = 'h9A8;             // as E_LAT
  localparam int E_RIVAL_MISS = 'h9B0;        // a yield, and another one MISS_STRIDE words on
  localparam int MISS_STRIDE = 'h400;         // words from a line to the next one of its cache index

  task place_rival_programs();
    org(E_RIVAL_STRAIGHT);
    for (int k = 0; k < 15; k++) put(rv_addi(T0, T0, k + 1));
    put(rv_sw(ZERO, ZERO, win(OFF_YIELD)));

    org(E_RIVAL_EDGE);
    for (int k = 0; k < 12; k++) put(rv_addi(T0, T0, k + 1));
    put(rv_sw(ZERO, ZERO, win(OFF_YIELD)));

    org(E_LAT_B);
    put(rv_sw(A1, ZERO, win(OFF_SEND_HI)));
    put(rv_sw(ZERO, ZERO, win(OFF_YIELD)));
    org(E_LAT_C);
    put(rv_sw(A1, ZERO, win(OFF_SEND_HI)));
    put(rv_sw(ZERO, ZERO, win(OFF_YIELD)));

    org(E_RIVAL_MISS);
    put(rv_sw(ZERO, ZERO, win(OFF_YIELD)));
    org(E_RIVAL_MISS + MISS_STRIDE);
    put(rv_sw(ZERO, ZERO, win(OFF_YIELD)));
  endtask

  // The rival's event goes first and starts on lane 0, and the event for tid follows two cycles
  // behind and runs on lane 1. With miss set, the rival's fill response is held until the event is
  // sent and then follows it by a cycle on mem_rsp, because ingress writes a fill line a cycle
  // sooner than it brings an event to the head.
  task latency_beside(int rival, int rival_entry, bit miss, int tid, int entry, bit timed, string what,
                      output int head_to_issue);
    longint accepted;
    int log_start;
    log_start = bus.msg_log.size();
    if (miss) begin
      bus.rsp_hold = 1'b1;
      send_event(rival, rival_entry, 0, 0, 0, 0);
      while (bus.rsp_queue.size() == 0) @(posedge bus.clk);
      wait_cycles(8);                         // past the gateway's response delay
      #(bus.period_ns * 0.3);
      send_event(tid, entry, 32'hA0A0_0000, 32'hA1A1_0000, 0, 0);
      @(posedge bus.clk);
      #(bus.period_ns * 0.3);
      bus.rsp_hold = 1'b0;
    end
    else begin
      send_event(rival, rival_entry, 0, 0, 0, 0);
      send_event(tid, entry, 32'hA0A0_0000, 32'hA1A1_0000, 0, 0);
    end
    while (tx_pending() > 0) @(posedge bus.clk);
    accepted = bus.tx_last_body_edge;
    while (bus.msg_log.size() == log_start) @(posedge bus.clk);
    head_to_issue = int'(bus.msg_log[log_start].head_edge - 1 - accepted) - 4;
    if (timed) $display("latency: %s, body accepted at edge %0d, head flit from edge %0d, head_to_issue %0d",
                        what, accepted, bus.msg_log[log_start].head_edge - 1, head_to_issue);
    wait_quiet("after an event beside another", 4000, 200);
  endtask

  task test_latency();
    int tid;
    int other;
    int rival;
    int measured;
    int worst;

    place_common();
    org(E_LAT);
    put(rv_sw(A1, ZERO, win(OFF_SEND_HI)));
    put(rv_sw(ZERO, ZERO, win(OFF_YIELD)));
    org(E_PREP);
    put(rv_sw(A0, ZERO, win(OFF_SEND_OP0)));
    put(rv_sw(A0, ZERO, win(OFF_SEND_OP0 + 4)));
    put(rv_sw(A0, ZERO, win(OFF_SEND_OP0 + 8)));
    put(rv_sw(A0, ZERO, win(OFF_SEND_OP0 + 12)));
    put(rv_sw(A1, ZERO, win(OFF_SEND_LO)));
    put(rv_sw(ZERO, ZERO, win(OFF_YIELD)));
    configure(9'h0AA);

    alloc_known(E_PREP, tid, lo_word(REPLY_ENTRY));
    wait_quiet("preparation");
    send_event(tid, E_LAT, 0, 32'h0, 0, 0);
    wait_quiet("cache warm-up", 4000, 200);

    worst = 0;
    for (int i = 0; i < 3; i++) begin
      latency_one(tid, 1'b0, "event for an idle thread", measured);
      if (measured > worst) worst = measured;
      wait_quiet("after an event", 4000, 200);
    end
    latency_one(0, 1'b1, "allocating event", measured);
    if (measured > worst) worst = measured;
    wait_quiet("after an allocation", 4000, 200);

    // row read from the context store, the lane having run another thread last
    alloc_known(E_PREP, other, lo_word(REPLY_ENTRY));
    wait_quiet("second thread", 4000, 200);
    for (int i = 0; i < 3; i++) begin
      send_event(other, E_PREP, 0, lo_word(REPLY_ENTRY), 0, 0);
      wait_quiet("other thread on lane 0", 4000, 200);
      latency_one(tid, 1'b0, "event for an idle thread after another on its lane", measured);
      if (measured > worst) worst = measured;
      wait_quiet("after an event", 4000, 200);
    end

    // ENTRY READ LOST IN THE GRANT CYCLE
    // In the timed event's grant cycle a fill owns the cache, lane 0 reads its next line as a
    // critical read because the rival starts on a line's last word, or that read wins the round
    // robin. Lane 1 then reads the entry line when the event starts, the worst case of 6. The first
    // round brings the lines into the cache and is not counted.
    // The round robin case follows the edge case, whose last cache read is lane 0's, so lane 1 is
    // served first in the rival's grant cycle and lane 0 two cycles later. The rival's entry line,
    // read on both lanes at the head, pushes the last timed entry line out of lane 1. The fill case
    // reads no line there, so it has an entry line of its own.
    place_rival_programs();
    alloc_known(E_PARK, rival, lo_word(REPLY_ENTRY));
    wait_quiet("rival thread", 4000, 200);
    for (int round = 0; round < 4; round++) begin
      latency_beside(rival, E_RIVAL_MISS + MISS_STRIDE * (round % 2), 1'b1, tid, E_LAT_C, round > 0,
                     "event for an idle thread whose head cycle takes a fill for the other lane", measured);
      if (round > 0 && measured > worst) worst = measured;
      latency_beside(rival, E_RIVAL_EDGE, 1'b0, tid, E_LAT_B, round > 0,
                     "event for an idle thread beside one starting on the other lane at a line's last word", measured);
      if (round > 0 && measured > worst) worst = measured;
      latency_beside(rival, E_RIVAL_STRAIGHT, 1'b0, tid, E_LAT_B, round > 0,
                     "event for an idle thread beside one starting on the other lane, next line read first", measured);
      if (round > 0 && measured > worst) worst = measured;
    end
    check(worst <= 6, $sformatf("R5: head to first issue takes %0d cycles, at most 6 allowed", worst));
    check_load_timing();
    check_fetch_sharing();
    check_counters("end of latency");
    $display("FIGURE head_to_issue %0d", worst);
  endtask

  // TEST: VIRUS
  // Every virus program is 23 instructions of straight-line code, so an event with its switch
  // cycle takes 24 cycles, an even number. A scratchpad access in an even slot of a program goes
  // to bank 0 and one in an odd slot to bank 1, so two lanes that meet in a bank once are a cycle
  // apart afterwards and never meet again. Window stores that make a packet stand at least four
  // slots apart, which leaves the window ready in time even when the other lane's packet went
  // first. The instruction two before the yield is an ALU instruction, because a yield waits
  // behind a scratchpad access in the memory stage, and no loaded value is used within two slots.
  localparam int E_VIRUS = 'hA00;
  localparam int VIRUS_LENGTH = 23;
  localparam int VIRUS_PITCH = 24;             // words from one entry point to the next
  localparam int VIRUS_PROGRAMS = 8;           // message events, each reads a line
  localparam int E_VIRUS_CONT = E_VIRUS + VIRUS_PITCH * VIRUS_PROGRAMS;     // two read continuations
  localparam int E_VIRUS_ALLOC = E_VIRUS_CONT + 2 * VIRUS_PITCH;            // two allocations that terminate
  localparam int E_VIRUS_INIT = E_VIRUS_ALLOC + 2 * VIRUS_PITCH;
  localparam int VIRUS_THREADS = 32;
  localparam int VIRUS_CYCLES = 15000;
  localparam int VIRUS_BACKLOG = 8;            // activations queued or with outputs still due
  localparam int VIRUS_REST = 160;             // cycles from a thread's event or response to its next event
  localparam int VIRUS_SINKS[4] = '{RA, GP, TP, A4};

  // A virus thread keeps its 64-byte scratchpad area in s1 and the two continuation entries in sp
  // and a5, and s0 carries its state from event to event. The area lies at 0x40 + 64 x thread.
  // Every store goes to row 0 (bytes 0x00 to 0x1F), which then stays in both row buffers, so no
  // store waits for a write-back and the buffer is written back in the cycles without a load.
  // Row 0 is never loaded, because the lanes race on it. Loads read rows 2 to 63, which hold
  // the areas of threads 0 to 30 and are not written after the first event of each thread.
  int virus_entry;
  int virus_variant;
  int virus_sink;
  bit virus_run;
  longint virus_sent[VIRUS_THREADS];

  function int virus_slot();
    return asm_pc - virus_entry;
  endfunction

  function void virus_begin(int entry, int variant);
    org(entry);
    virus_entry = entry;
    virus_variant = variant;
    virus_sink = 0;
  endfunction

  function void virus_end();
    check(virus_slot() == VIRUS_LENGTH, $sformatf("virus program at 0x%0h has %0d instructions", virus_entry, virus_slot()));
  endfunction

  // The bank of a scratchpad access follows its slot, address bit 4.
  function void virus_load_row();
    int slot;
    int row;
    slot = virus_slot();
    row = 2 + (7 * virus_variant + 5 * slot) % 62;
    put(rv_lw(VIRUS_SINKS[virus_sink], ZERO, 32 * row + 16 * (slot % 2) + 4 * ((slot / 2 + virus_variant) % 4)));
    virus_sink = (virus_sink + 1) % 4;
  endfunction

  function void virus_store_row(int source);
    int slot;
    slot = virus_slot();
    put(rv_sw(source, ZERO, 16 * (slot % 2) + 4 * ((slot / 2 + virus_variant) % 4)));
  endfunction

  function void virus_load_area(int rd);
    int slot;
    slot = virus_slot();
    put(rv_lw(rd, S1, 32 * ((slot / 2 + virus_variant) % 2) + 16 * (slot % 2) + 4 * ((slot + virus_variant) % 4)));
  endfunction

  function logic [31:0] virus_mix(int rd, int rs1, int rs2);
    case (virus_variant % 3)
      0: return rv_add(rd, rs1, rs2);
      1: return rv_xor(rd, rs1, rs2);
      default: return rv_sub(rd, rs1, rs2);
    endcase
  endfunction

  function logic [31:0] virus_op(int rd, int rs1, int rs2);
    case (virus_variant % 6)
      0: return rv_sll(rd, rs1, rs2);
      1: return rv_sra(rd, rs1, rs2);
      2: return rv_or(rd, rs1, rs2);
      3: return rv_and(rd, rs1, rs2);
      4: return rv_srl(rd, rs1, rs2);
      default: return rv_xor(rd, rs1, rs2);
    endcase
  endfunction

  // a0 and a1 data, a2 the memory line, a3 the reply's event word. The read continues at sp or
  // a5 with the line's words as operands.
  task place_virus_message(int number);
    virus_begin(E_VIRUS + VIRUS_PITCH * number, number);
    virus_load_row();
    put(rv_sw(A2, ZERO, win(OFF_MEM_ADDR)));
    put(rv_sw(A3, ZERO, win(OFF_SEND_LO)));
    put(rv_sw(A1, ZERO, win(OFF_SEND_OP0)));
    put(rv_sw(S0, ZERO, win(OFF_SEND_HI)));
    virus_load_area(T0);
    virus_store_row(A0);
    virus_load_row();
    put(rv_sw(T0, ZERO, win(OFF_MEM_WRITE)));
    virus_store_row(A1);
    virus_load_area(T1);
    virus_load_row();
    put(virus_mix(S0, S0, A0));
    put(rv_sw(S0, ZERO, win(OFF_SEND_HI)));
    virus_store_row(T1);
    virus_store_row(A3);
    virus_load_row();
    put(rv_sw(number % 2 ? A5 : SP, ZERO, win(OFF_MEM_READ)));
    virus_load_row();
    virus_load_row();
    put(virus_op(T2, T1, A2));
    put(rv_sw(T2, ZERO, win(OFF_SEND_HI)));
    put(rv_sw(ZERO, ZERO, win(OFF_YIELD)));
    virus_end();
  endtask

  // The line's words as operands: a0 is the write address and a1 the reply's event word. It
  // makes two messages and three memory writes, against three and two in a message event, so
  // that msg_out and mem_req carry about the same load.
  task place_virus_continuation(int variant);
    virus_begin(E_VIRUS_CONT + VIRUS_PITCH * variant, VIRUS_PROGRAMS + variant);
    virus_load_row();
    put(rv_sw(A0, ZERO, win(OFF_MEM_ADDR)));
    put(rv_sw(A1, ZERO, win(OFF_SEND_LO)));
    put(rv_sw(A2, ZERO, win(OFF_SEND_OP0)));
    put(rv_sw(S0, ZERO, win(OFF_SEND_HI)));
    virus_load_area(T0);
    virus_store_row(A3);
    virus_load_row();
    put(rv_sw(T0, ZERO, win(OFF_MEM_WRITE)));
    virus_store_row(A2);
    virus_load_area(T1);
    virus_load_row();
    put(virus_mix(S0, S0, A1));
    put(rv_sw(S0, ZERO, win(OFF_MEM_WRITE)));
    virus_store_row(T1);
    virus_store_row(A0);
    virus_load_row();
    put(rv_sw(A3, ZERO, win(OFF_MEM_WRITE)));
    virus_load_row();
    virus_load_row();
    put(virus_op(T2, T1, A3));
    put(rv_sw(T2, ZERO, win(OFF_SEND_HI)));
    put(rv_sw(ZERO, ZERO, win(OFF_YIELD)));
    virus_end();
  endtask

  // a0 the tag, a1 the memory word, a2 the event word of the first message (HELLO_ENTRY), a3 data.
  // The first message names the new thread, and the thread terminates at the end.
  task place_virus_allocation(int variant);
    virus_begin(E_VIRUS_ALLOC + VIRUS_PITCH * variant, VIRUS_PROGRAMS + 2 + variant);
    put(rv_lw(T0, ZERO, win(OFF_THREAD_ID)));
    put(rv_sw(A1, ZERO, win(OFF_MEM_ADDR)));
    put(rv_sw(A2, ZERO, win(OFF_SEND_LO)));
    put(rv_sw(T0, ZERO, win(OFF_SEND_OP0)));
    put(rv_sw(A0, ZERO, win(OFF_SEND_OP0 + 4)));
    put(rv_sw(A3, ZERO, win(OFF_SEND_HI)));
    virus_store_row(A3);
    virus_load_row();
    virus_load_row();
    put(rv_sw(A3, ZERO, win(OFF_MEM_WRITE)));
    virus_store_row(A0);
    virus_load_row();
    put(virus_mix(S0, A3, A1));
    put(rv_sw(S0, ZERO, win(OFF_SEND_HI)));
    virus_load_row();
    virus_store_row(A1);
    virus_load_row();
    put(rv_sw(S0, ZERO, win(OFF_MEM_WRITE)));
    virus_store_row(A3);
    virus_load_row();
    put(virus_op(T2, S0, A0));
    put(rv_sw(T2, ZERO, win(OFF_SEND_HI)));
    put(rv_sw(ZERO, ZERO, win(OFF_YIELD_TERM)));
    virus_end();
  endtask

  // a1 the thread's area, a2 and a3 data
  task place_virus();
    int sources[5];
    for (int p = 0; p < VIRUS_PROGRAMS; p++) place_virus_message(p);
    for (int v = 0; v < 2; v++) place_virus_continuation(v);
    for (int v = 0; v < 2; v++) place_virus_allocation(v);
    org(E_VIRUS_INIT);
    put(rv_addi(S1, A1, 0));
    put(rv_addi(S0, A2, 0));
    put_li(SP, E_VIRUS_CONT);
    put_li(A5, E_VIRUS_CONT + VIRUS_PITCH);
    put(rv_xor(T0, A2, A3));
    put(rv_sub(T1, A3, A2));
    put(rv_sll(T2, A2, A3));
    sources = '{A2, A3, T0, T1, T2};
    for (int k = 0; k < 16; k++) put(rv_sw(sources[k % 5], A1, 4 * k));

    // The first word of each bank is stored again. The row buffer then holds another row, so the
    // other three words of the row must come from the macro, and the virus loads check them.
    put(rv_sw(sources[0], A1, 0));
    put(rv_sw(sources[4], A1, 16));
    put(rv_sw(ZERO, ZERO, win(OFF_YIELD)));
  endtask

  task virus_event(int thread, int number);
    send_event(thread, E_VIRUS + VIRUS_PITCH * number, $urandom(), $urandom(),
               DATA_BASE + ($urandom_range(0, 'hFFFF) << 4),
               lo_word(REPLY_ENTRY, ($urandom_range(0, 3) == 0) ? 8'hFF : 8'($urandom_range(0, 127))));
    virus_sent[thread] = bus.cycle;
  endtask

  task virus_alloc(int variant);
    send_alloc(E_VIRUS_ALLOC + VIRUS_PITCH * variant, new_tag(), DATA_BASE + ($urandom_range(0, 'hFFFF) << 2),
               lo_word(HELLO_ENTRY), $urandom());
  endtask

  // A thread gets a new event only well after its last one and its read response, so that no
  // event waits at the head for the lane that still owns its thread.
  function bit virus_ready(int thread);
    return model.state[thread] == THREAD_LIVE && model.reads_out[thread] == 0 &&
           bus.cycle - bus.response_cycle[thread] > VIRUS_REST && bus.cycle - virus_sent[thread] > VIRUS_REST;
  endfunction

  // After about one event in eight a thread is allocated as well.
  task virus_feeder();
    int thread;
    while (virus_run) begin
      @(posedge bus.clk);
      for (int attempt = 0; attempt < 8 && bus.tx_queue[0].size() < 2 &&
           model.open.size() + model.unbound.size() + tx_pending() < VIRUS_BACKLOG; attempt++) begin
        thread = $urandom_range(0, VIRUS_THREADS - 1);
        if (!virus_ready(thread)) continue;
        virus_event(thread, $urandom_range(0, VIRUS_PROGRAMS - 1));
        if ($urandom_range(0, 7) == 0 && bus.tx_queue[1].size() == 0 && model.unbound.size() < 2)
          virus_alloc($urandom_range(0, 1));
      end
    end
  endtask

  function real per_cycle(longint count);
    return real'(count) / real'(bus.activity_cycles);
  endfunction

  task test_virus();
    int last_tag;
    logic [31:0] instr_start;
    logic [31:0] cycle_start;
    logic [31:0] instr_end;
    logic [31:0] cycle_end;
    logic [31:0] instr_total;
    logic [31:0] cycle_total;
    real ipc;
    real context_reads;
    real context_writes;

    place_virus();
    bus.tx_random_class = 1'b1;
    bus.rsp_reorder = 1'b1;
    bus.mem_seed = $urandom();
    for (int t = 0; t < VIRUS_THREADS; t++) virus_sent[t] = 0;

    // The gateway answers at once while the cache fills, which keeps the run short.
    bus.rsp_delay_min = 1;
    bus.rsp_delay_max = 1;

    // threads and their areas
    for (int i = 0; i < VIRUS_THREADS; i++) begin
      last_tag = new_tag();
      send_alloc(E_VIRUS_INIT, last_tag, 32'h40 + 64 * i, $urandom(), $urandom());
    end
    while (model.tid_of_tag(last_tag) < 0) @(posedge bus.clk);
    model.alloc_auto = 1'b0;

    // One pass over every program warms the cache. Its loads of other threads' areas may run
    // before those areas are written, which is harmless because their data goes nowhere.
    for (int p = 0; p < VIRUS_PROGRAMS; p++) virus_event(p, p);
    for (int v = 0; v < 2; v++) virus_alloc(v);
    wait_quiet("virus warm-up");

    // Responses come late enough that the reading activation has ended and its thread is idle.
    bus.rsp_delay_min = 30;
    bus.rsp_delay_max = 60;
    virus_run = 1'b1;
    fork
      virus_feeder();
    join_none
    wait_cycles(100);
    axi_read(12'h030, instr_start);
    axi_read(12'h034, cycle_start);
    bus.activity_cycles = 0;
    bus.port_valid = '{0, 0, 0, 0};
    for (int k = 0; k < MACROS; k++) begin
      bus.macro_reads[k] = 0;
      bus.macro_writes[k] = 0;
    end
    bus.activity_armed = 1'b1;
    wait_cycles(VIRUS_CYCLES);
    bus.activity_armed = 1'b0;
    axi_read(12'h030, instr_end);
    axi_read(12'h034, cycle_end);
    virus_run = 1'b0;
    wait_quiet("virus drain", 4000, 24);

    ipc = real'(instr_end - instr_start) / real'(cycle_end - cycle_start) / LANES;
    $display("virus: %0d instructions in %0d cycles, %0.4f per cycle and lane", instr_end - instr_start, cycle_end - cycle_start, ipc);
    $display("virus: valid duty over %0d cycles, msg_in %0.3f, msg_out %0.3f, mem_req %0.3f, mem_rsp %0.3f", bus.activity_cycles,
             per_cycle(bus.port_valid[0]), per_cycle(bus.port_valid[1]), per_cycle(bus.port_valid[2]), per_cycle(bus.port_valid[3]));
    if (bus.macro_probe) begin
      context_reads = 0.0;
      context_writes = 0.0;
      for (int k = 0; k < 8; k++) begin
        context_reads += per_cycle(bus.macro_reads[MAC_CTX0 + k]) / 8.0;
        context_writes += per_cycle(bus.macro_writes[MAC_CTX0 + k]) / 8.0;
      end
      $display("virus: accesses per cycle and macro, reads and writes");
      $display("virus:   context store (8)      %0.3f %0.3f", context_reads, context_writes);
      $display("virus:   event queue            %0.3f %0.3f", per_cycle(bus.macro_reads[MAC_EVQ]), per_cycle(bus.macro_writes[MAC_EVQ]));
      for (int k = 0; k < 2; k++)
        $display("virus:   operand buffer %0d       %0.3f %0.3f", k, per_cycle(bus.macro_reads[MAC_OPB0 + k]), per_cycle(bus.macro_writes[MAC_OPB0 + k]));
      $display("virus:   instruction cache      %0.3f %0.3f", per_cycle(bus.macro_reads[MAC_ICACHE]), per_cycle(bus.macro_writes[MAC_ICACHE]));
      for (int k = 0; k < 2; k++)
        $display("virus:   scratchpad bank %0d      %0.3f %0.3f", k, per_cycle(bus.macro_reads[MAC_SPM0 + k]), per_cycle(bus.macro_writes[MAC_SPM0 + k]));
    end
    check_counters("end of virus");
    axi_read(12'h030, instr_total);
    axi_read(12'h034, cycle_total);
    $display("virus: whole run %0d instructions in %0d cycles, %0.4f per cycle and lane", instr_total, cycle_total,
             real'(instr_total) / real'(cycle_total) / LANES);
    $display("FIGURE virus_ipc_per_lane %0.4f", ipc);
  endtask

  // RUN SELECTION
  task run(string test);
    for (int t = 0; t < 128; t++) bus.response_cycle[t] = 0;
    power_up();
    case (test)
      "events": test_events();
      "memory": test_memory();
      "registers": test_registers();
      "bist_tap": test_bist(1'b1);
      "bist_axi": test_bist(1'b0);
      "reset_core": test_reset_core();
      "reset_tap": test_reset_tap();
      "hazards": test_hazards();
      "exhaust": test_exhaust();
      "throughput": test_throughput();
      "latency": test_latency();
      "virus": test_virus();
      default: bench_fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  endtask
endclass

module evt_tile_tb;
  evt_bench_if bus();

  evt_tile dut (
    .clk            (bus.clk),
    .rst_n          (bus.rst_n_pin),
    .cfg_phase      (bus.cfg_div),
    .msg_in_valid   (bus.msg_in_valid),
    .msg_in_ready   (bus.msg_in_ready),
    .msg_in_head    (bus.msg_in_head),
    .msg_in_class   (bus.msg_in_class),
    .msg_in_data    (bus.msg_in_data),
    .msg_in_credit  (bus.msg_in_credit),
    .msg_out_valid  (bus.msg_out_valid),
    .msg_out_ready  (bus.msg_out_ready),
    .msg_out_head   (bus.msg_out_head),
    .msg_out_class  (bus.msg_out_class),
    .msg_out_data   (bus.msg_out_data),
    .msg_out_credit (bus.msg_out_credit),
    .mem_req_valid  (bus.mem_req_valid),
    .mem_req_ready  (bus.mem_req_ready),
    .mem_req_head   (bus.mem_req_head),
    .mem_req_data   (bus.mem_req_data),
    .mem_req_credit (bus.mem_req_credit),
    .mem_rsp_valid  (bus.mem_rsp_valid),
    .mem_rsp_ready  (bus.mem_rsp_ready),
    .mem_rsp_head   (bus.mem_rsp_head),
    .mem_rsp_data   (bus.mem_rsp_data),
    .mem_rsp_credit (bus.mem_rsp_credit),
    .axi_awvalid    (bus.axi_awvalid),
    .axi_awready    (bus.axi_awready),
    .axi_awaddr     (bus.axi_awaddr),
    .axi_wvalid     (bus.axi_wvalid),
    .axi_wready     (bus.axi_wready),
    .axi_wdata      (bus.axi_wdata),
    .axi_wstrb      (bus.axi_wstrb),
    .axi_bvalid     (bus.axi_bvalid),
    .axi_bready     (bus.axi_bready),
    .axi_bresp      (bus.axi_bresp),
    .axi_arvalid    (bus.axi_arvalid),
    .axi_arready    (bus.axi_arready),
    .axi_araddr     (bus.axi_araddr),
    .axi_rvalid     (bus.axi_rvalid),
    .axi_rready     (bus.axi_rready),
    .axi_rdata      (bus.axi_rdata),
    .axi_rresp      (bus.axi_rresp),
    .tck            (bus.tck),
    .tms            (bus.tms),
    .tdi            (bus.tdi),
    .tdo            (bus.tdo),
    .trst_n         (bus.trst_n),
    .scan_in        (bus.scan_in),
    .scan_out       (bus.scan_out),
    .scan_en        (bus.scan_en),
    .scan_mode      (bus.scan_mode_pin)
  );

  // CLOCKS
  initial begin
    bus.clk = 1'b0;
    bus.tck = 1'b0;
    if (!$value$plusargs("period_ns=%f", bus.period_ns)) bus.period_ns = 1.111;
    fork
      forever #(bus.period_ns / 2.0) bus.clk = ~bus.clk;
      begin
        #3.7;
        forever #10.0 bus.tck = ~bus.tck;
      end
    join_none
  end

`ifdef EVT_MACRO_PROBE
  // MACRO ACCESS PROBE
  // It reaches inside the tile, so it is built only for the virus figures and never for the
  // sign-off or gate-level runs.
  initial bus.macro_probe = 1'b1;

  for (genvar k = 0; k < 8; k++) begin : g_context_probe
    always @(posedge bus.clk) begin
      if (bus.activity_armed) begin
        bus.macro_reads[MAC_CTX0 + k] += longint'(dut.u_context_store.g_ctx[k].u_ram.u_macro.ren_in);
        bus.macro_writes[MAC_CTX0 + k] += longint'(dut.u_context_store.g_ctx[k].u_ram.u_macro.wen_in);
      end
    end
  end

  always @(posedge bus.clk) begin
    if (bus.activity_armed) begin
      bus.macro_reads[MAC_EVQ] += longint'(dut.u_event_queue.u_evq.u_macro.ren_in);
      bus.macro_writes[MAC_EVQ] += longint'(dut.u_event_queue.u_evq.u_macro.wen_in);
      bus.macro_reads[MAC_OPB0] += longint'(dut.u_event_queue.u_opb0.u_macro.ren_in);
      bus.macro_writes[MAC_OPB0] += longint'(dut.u_event_queue.u_opb0.u_macro.wen_in);
      bus.macro_reads[MAC_OPB0 + 1] += longint'(dut.u_event_queue.u_opb1.u_macro.ren_in);
      bus.macro_writes[MAC_OPB0 + 1] += longint'(dut.u_event_queue.u_opb1.u_macro.wen_in);
      bus.macro_reads[MAC_ICACHE] += longint'(dut.u_fetch.u_icache.u_macro.ce_in & ~dut.u_fetch.u_icache.u_macro.we_in);
      bus.macro_writes[MAC_ICACHE] += longint'(dut.u_fetch.u_icache.u_macro.ce_in & dut.u_fetch.u_icache.u_macro.we_in);
      bus.macro_reads[MAC_SPM0] += longint'(dut.u_spm.u_bank0.u_macro.ce_in & ~dut.u_spm.u_bank0.u_macro.we_in);
      bus.macro_writes[MAC_SPM0] += longint'(dut.u_spm.u_bank0.u_macro.ce_in & dut.u_spm.u_bank0.u_macro.we_in);
      bus.macro_reads[MAC_SPM0 + 1] += longint'(dut.u_spm.u_bank1.u_macro.ce_in & ~dut.u_spm.u_bank1.u_macro.we_in);
      bus.macro_writes[MAC_SPM0 + 1] += longint'(dut.u_spm.u_bank1.u_macro.ce_in & dut.u_spm.u_bank1.u_macro.we_in);
    end
  end
`endif

`ifdef EVT_SLOT_PROBE
  // DISPATCH PROBE
  // It reaches inside the tile, so it is built only to read a case's log and never for the
  // sign-off or gate-level runs. It samples on the falling edge, clear of the flops' updates.
  initial bus.slot_probe = 1'b1;

  always @(negedge bus.clk) begin
    bus.probe_slot_full = dut.u_dispatch.slot_full;
    bus.probe_slot_thread = dut.u_dispatch.slot_thread;
    bus.probe_slot_same = dut.u_dispatch.slot_same;
    bus.probe_running = dut.u_dispatch.running;
    for (int l = 0; l < LANES; l++)
      bus.probe_run_thread[l] = dut.u_dispatch.bank_thread[l][dut.u_dispatch.cur_bank[l]];
    bus.probe_held = dut.lane_held;
  end
`endif

  // MAIN
  initial begin
    evt_bench bench;
    string test;
    if (!$value$plusargs("test=%s", test)) test = "events";
    if (!$value$plusargs("max_cycles=%d", bus.max_cycles)) bus.max_cycles = 400000;
    bench_run = test;
    bus.model = new();
    bench = new(bus);
    bench.run(test);
  end

endmodule

