module decoder (
  input  logic        clk,
  input  logic        rst_n,

  // readout stream
  input  logic        ro_valid,
  output logic        ro_ready,
  input  logic [63:0] ro_data,
  input  logic [1:0]  ro_patch,
  input  logic [7:0]  ro_round,

  // pair stream
  output logic        pr_valid,
  input  logic        pr_ready,
  output logic [31:0] pr_data,

  // AHB-Lite slave
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic        hwrite,
  input  logic [1:0]  htrans,
  input  logic [2:0]  hsize,
  input  logic        hready,
  input  logic [31:0] hwdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  // JTAG
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,

  // scan: [31:0] tile chains (4 per tile), [36:32] clk chains, [39:37] hclk chains
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [39:0] scan_in,
  output logic [39:0] scan_out
);

endmodule
