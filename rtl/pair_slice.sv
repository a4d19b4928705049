module pair_slice (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [31:0] in_data,

  output logic        out_valid,
  input  logic        out_ready,
  output logic [31:0] out_data
);

  logic        skid_valid;
  logic [31:0] skid_data;

  // ready is a register: a word that arrives while the output stalls waits in the skid
  assign in_ready = ~skid_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (out_ready || !out_valid) begin
      out_valid <= skid_valid | in_valid;
      skid_valid <= 1'b0;
    end else if (in_valid && !skid_valid) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (out_ready || !out_valid) begin
      out_data <= skid_valid ? skid_data : in_data;
    end
    if (in_valid && !skid_valid) begin
      skid_data <= in_data;
    end
  end

endmodule
