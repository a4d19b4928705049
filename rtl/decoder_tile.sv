module decoder_tile #(
  parameter int WINDOW_DEPTH = 4
) (
  input  logic        clk,
  input  logic        rst_n,

  // weight load from the ring controller
  input  logic        wl_valid,
  output logic        wl_ready,
  input  logic [63:0] wl_data,
  input  logic        wl_last,

  // pair stream
  output logic        pr_valid,
  input  logic        pr_ready,
  output logic [31:0] pr_data,

  // configuration and status
  input  logic [2:0]  cfg_tile_id,
  input  logic        cfg_flush,
  output logic        st_busy,
  output logic        st_overrun,

  // scan, stitched after synthesis
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  assign scan_out = '0;

endmodule
