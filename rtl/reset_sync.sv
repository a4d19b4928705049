module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic [1:0] stage;
  logic [3:0] hold_count;

  // Asynchronous assertion, release 17 clock edges after rst_n rises. The
  // hold gives every reset at least four hclk periods, so that the fabric's
  // plain synchronizer sees even a short pulse.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= 2'b00;
    end else begin
      stage <= {stage[0] && hold_count == 4'd15, 1'b1};
    end
  end

  always_ff @(posedge clk) begin
    if (!stage[0]) begin
      hold_count <= 4'd0;
    end else if (hold_count != 4'd15) begin
      hold_count <= hold_count + 4'd1;
    end
  end

  // test mode hands the reset to the tester
  assign rst_sync_n = test_mode ? rst_n : stage[1];

endmodule
