module wbus_slice #(
  parameter int TILES = 8
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [TILES-1:0] in_enable,
  input  logic [1:0]       in_word,
  input  logic [7:0]       in_round,
  input  logic [63:0]      in_weights,
  input  logic [7:0]       in_defects,

  output logic [TILES-1:0] out_enable,
  output logic [1:0]       out_word,
  output logic [7:0]       out_round,
  output logic [63:0]      out_weights,
  output logic [7:0]       out_defects
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_enable <= '0;
    end else begin
      out_enable <= in_enable;
    end
  end

  always_ff @(posedge clk) begin
    out_word <= in_word;
    out_round <= in_round;
    out_weights <= in_weights;
    out_defects <= in_defects;
  end

endmodule
