// Reset and port rules of the tile interface specification, as assumptions on the free inputs.
module evt_formal_env (
  input logic         clk,
  input logic         rst_n,
  input logic         msg_in_valid,
  input logic         msg_in_ready,
  input logic         msg_in_head,
  input logic         msg_in_class,
  input logic [127:0] msg_in_data,
  input logic [1:0]   msg_in_credit,
  input logic         mem_rsp_valid,
  input logic         mem_rsp_ready,
  input logic         mem_rsp_head,
  input logic [127:0] mem_rsp_data,
  input logic         mem_rsp_credit
);

  // RESET
  // The core reset comes from the clk synchronizer, so it is low at the first two edges and
  // every later assertion lasts at least two edges.
  logic [1:0] start_count = 2'd0;
  logic       rst_n_last = 1'b0;
  logic       rst_n_fell = 1'b0;

  always_ff @(posedge clk) begin
    if (start_count != 2'd2) begin
      start_count <= start_count + 2'd1;
    end
    rst_n_last <= rst_n;
    rst_n_fell <= rst_n_last & ~rst_n;
  end

  always_comb begin
    if (start_count != 2'd2 || rst_n_fell) begin
      assume (!rst_n);
    end
  end

  // CREDITS AND STABLE OFFERS
  logic [2:0] msg_credits [2];
  logic [2:0] rsp_credits;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      msg_credits[0] <= 3'd4;
      msg_credits[1] <= 3'd4;
      rsp_credits <= 3'd4;
    end
    else begin
      for (int c = 0; c < 2; c++) begin
        msg_credits[c] <= msg_credits[c] - 3'(msg_in_valid & msg_in_ready & (msg_in_class == 1'(c)))
                        + 3'(msg_in_credit[c]);
      end
      rsp_credits <= rsp_credits - 3'(mem_rsp_valid & mem_rsp_ready) + 3'(mem_rsp_credit);
    end
  end

  logic         msg_wait;
  logic         msg_head_last;
  logic         msg_class_last;
  logic [127:0] msg_data_last;
  logic         rsp_wait;
  logic         rsp_head_last;
  logic [127:0] rsp_data_last;

  always_ff @(posedge clk) begin
    msg_wait <= msg_in_valid & ~msg_in_ready;
    msg_head_last <= msg_in_head;
    msg_class_last <= msg_in_class;
    msg_data_last <= msg_in_data;
    rsp_wait <= mem_rsp_valid & ~mem_rsp_ready;
    rsp_head_last <= mem_rsp_head;
    rsp_data_last <= mem_rsp_data;
  end

  always_comb begin
    if (msg_in_valid) begin
      assume (msg_credits[msg_in_class] != 3'd0);
    end
    if (mem_rsp_valid) begin
      assume (rsp_credits != 3'd0);
    end
    if (start_count == 2'd2 && msg_wait) begin
      assume (msg_in_valid && msg_in_head == msg_head_last && msg_in_class == msg_class_last
              && msg_in_data == msg_data_last);
    end
    if (start_count == 2'd2 && rsp_wait) begin
      assume (mem_rsp_valid && mem_rsp_head == rsp_head_last && mem_rsp_data == rsp_data_last);
    end
  end

endmodule
