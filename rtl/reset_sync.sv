module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic [16:1] stage;

  // Asynchronous assertion, release on the 16th clock edge. The long chain
  // holds every reset for more than three hclk periods, so that the fabric's
  // plain synchronizer sees even a short pulse.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= '0;
    end else begin
      stage <= {1'b1, stage[16:2]};
    end
  end

  // test mode hands the reset to the tester
  assign rst_sync_n = test_mode ? rst_n : stage[1];

endmodule
