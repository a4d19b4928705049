module mbist_slice #(
  parameter int FAIL_WIDTH = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // toward the collars
  input  logic                  collar_select,
  input  logic [1:0]            mb_cmd,
  input  logic [7:0]            mb_addr,
  input  logic                  mb_checker,
  input  logic                  mb_invert,
  input  logic                  mb_clear,
  output logic                  collar_select_out,
  output logic [1:0]            mb_cmd_out,
  output logic [7:0]            mb_addr_out,
  output logic                  mb_checker_out,
  output logic                  mb_invert_out,
  output logic                  mb_clear_out,

  // toward the controller
  input  logic [FAIL_WIDTH-1:0] fail_in,
  output logic [FAIL_WIDTH-1:0] fail_out
);

  // control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      collar_select_out <= 1'b0;
      mb_cmd_out <= 2'd0;
      mb_clear_out <= 1'b0;
      fail_out <= '0;
    end else begin
      collar_select_out <= collar_select;
      mb_cmd_out <= mb_cmd;
      mb_clear_out <= mb_clear;
      fail_out <= fail_in;
    end
  end

  // address and background, used only with a command
  always_ff @(posedge clk) begin
    mb_addr_out <= mb_addr;
    mb_checker_out <= mb_checker;
    mb_invert_out <= mb_invert;
  end

endmodule
