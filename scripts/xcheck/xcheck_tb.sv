`timescale 1ns/1ps

module xcheck_tb;

  // clocks at unrelated phases
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic tck = 1'b0;

  always #0.625 clk = ~clk;

  initial begin
    #0.77;
    forever #2.5 hclk = ~hclk;
  end

  initial begin
    #3.1;
    forever #20.0 tck = ~tck;
  end

  // data inputs held at known values
  logic        rst_n = 1'b0;
  logic        hresetn = 1'b0;
  logic        trst_n = 1'b0;
  logic        ro_valid = 1'b0;
  logic [63:0] ro_data = '0;
  logic [1:0]  ro_patch = '0;
  logic [7:0]  ro_round = '0;
  logic        pr_ready = 1'b1;
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic        hwrite = 1'b0;
  logic [1:0]  htrans = '0;
  logic [2:0]  hsize = 3'd2;
  logic        hready = 1'b1;
  logic [31:0] hwdata = '0;
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [39:0] scan_in = '0;

  wire         ro_ready;
  wire         pr_valid;
  wire  [31:0] pr_data;
  wire         hreadyout;
  wire         hresp;
  wire  [31:0] hrdata;
  wire         tdo;
  wire  [39:0] scan_out;

  decoder dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .ro_valid  (ro_valid),
    .ro_ready  (ro_ready),
    .ro_data   (ro_data),
    .ro_patch  (ro_patch),
    .ro_round  (ro_round),
    .pr_valid  (pr_valid),
    .pr_ready  (pr_ready),
    .pr_data   (pr_data),
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (hsel),
    .haddr     (haddr),
    .hwrite    (hwrite),
    .htrans    (htrans),
    .hsize     (hsize),
    .hready    (hready),
    .hwdata    (hwdata),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .hrdata    (hrdata),
    .tck       (tck),
    .trst_n    (trst_n),
    .tms       (tms),
    .tdi       (tdi),
    .tdo       (tdo),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  int checked = 0;
  int unknown = 0;
  bit watching = 0;

  task automatic check_known(string name, logic [31:0] value);
    if ($isunknown(value)) begin
      unknown++;
      if (unknown <= 20)
        $display("XCHECK unknown %s = %b at %0.3f ns", name, value, $realtime);
    end
  endtask

  // outputs sampled between clock edges
  always @(negedge clk) begin
    if (watching) begin
      check_known("ro_ready", {31'b0, ro_ready});
      check_known("pr_valid", {31'b0, pr_valid});
      check_known("hreadyout", {31'b0, hreadyout});
      check_known("hresp", {31'b0, hresp});
      check_known("tdo", {31'b0, tdo});
      if (pr_valid === 1'b1)
        check_known("pr_data", pr_data);
      checked++;
    end
  end

  // resets held over several cycles of every clock, outputs watched from
  // the middle of reset on
  initial begin
    int cycles = 400;

    void'($value$plusargs("cycles=%d", cycles));
    #50.0;
    watching = 1;
    #50.3;
    trst_n = 1'b1;
    #7.9;
    rst_n = 1'b1;
    @(posedge hclk);
    #0.5;
    hresetn = 1'b1;

    repeat (cycles)
      @(posedge clk);
    watching = 0;

    $display("XCHECK %0d samples, %0d unknown", checked, unknown);
    if (checked == 0 || unknown != 0)
      $display("XCHECK FAIL");
    else
      $display("XCHECK PASS");
    $finish;
  end

endmodule
