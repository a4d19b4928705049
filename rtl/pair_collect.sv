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

  logic [2:0]  last_grant;
  logic [2:0]  grant;
  logic        granted;
  logic [2:0]  candidate;
  logic        push_ready;
  logic        pop_valid;
  logic        pop_ready;
  logic [31:0] pop_data;
  logic        sent;

  // round robin, starting after the last tile granted
  always_comb begin
    grant = last_grant;
    granted = 1'b0;
    for (int k = 1; k <= 8; k++) begin
      candidate = last_grant + 3'(k);
      if (!granted && in_valid[candidate]) begin
        grant = candidate;
        granted = 1'b1;
      end
    end
  end

  always_comb begin
    in_ready = 8'd0;
    in_ready[grant] = granted & push_ready;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_grant <= 3'd7;
    end else if (granted && push_ready) begin
      last_grant <= grant;
    end
  end

  sync_fifo #(
    .WIDTH (32),
    .DEPTH (16)
  ) u_fifo (
    .clk        (clk),
    .rst_n      (rst_n),
    .push_valid (granted),
    .push_ready (push_ready),
    .push_data  (in_data[grant]),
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
