module pair_collect (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            port_enable,

  // pair streams of the eight tiles
  input  logic [7:0]       in_valid,
  output logic [7:0]       in_ready,
  input  logic [7:0][31:0] in_data,

  // pair stream
  output logic            pr_valid,
  input  logic            pr_ready,
  output logic [31:0]     pr_data,

  output logic            pair_sent
);

  logic [2:0]  select;
  logic        select_valid;
  logic [2:0]  next_select;
  logic        next_valid;
  logic [2:0]  candidate;
  logic        hold;
  logic        push_valid;
  logic        push_ready;
  logic        pop_valid;
  logic        pop_ready;
  logic [31:0] pop_data;
  logic        sent;

  // The tile is chosen a cycle ahead, so every ready and the data select come
  // from registers: the streams of the far columns end here after 400 um.
  assign push_valid = select_valid & in_valid[select];
  assign hold = push_valid & ~push_ready;

  always_comb begin
    in_ready = 8'd0;
    in_ready[select] = select_valid & push_ready;
  end

  // round robin, starting after the tile chosen last
  always_comb begin
    next_select = select;
    next_valid = 1'b0;
    for (int k = 1; k <= 8; k++) begin
      candidate = select + 3'(k);
      if (!next_valid && in_valid[candidate]) begin
        next_select = candidate;
        next_valid = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select <= 3'd7;
      select_valid <= 1'b0;
    end else if (!hold) begin
      select <= next_select;
      select_valid <= next_valid;
    end
  end

  sync_fifo #(
    .WIDTH (32),
    .DEPTH (16)
  ) u_fifo (
    .clk        (clk),
    .rst_n      (rst_n),
    .push_valid (push_valid),
    .push_ready (push_ready),
    .push_data  (in_data[select]),
    .pop_valid  (pop_valid),
    .pop_ready  (pop_ready),
    .pop_data   (pop_data)
  );

  // the FIFO head is a register, so pr_valid and pr_data come from flops
  assign sent = pop_valid & port_enable & pr_ready;
  assign pop_ready = port_enable & pr_ready;
  assign pr_valid = pop_valid & port_enable;
  assign pr_data = pop_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_sent <= 1'b0;
    end else begin
      pair_sent <= sent;
    end
  end

endmodule
