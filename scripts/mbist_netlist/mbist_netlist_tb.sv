`timescale 1ns/1ps

module mbist_netlist_tb;

  // clocks
  real clk_period = 1.25;
  real hclk_period = 5.0;
  real tck_period = 40.0;
  bit  finished = 0;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic tck = 1'b0;

  initial begin
    while (!finished) begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #0.77;
    while (!finished) begin
      #(hclk_period / 2.0);
      hclk = ~hclk;
    end
  end

  initial begin
    #3.1;
    while (!finished) begin
      #(tck_period / 2.0);
      tck = ~tck;
    end
  end

  // ports, with scan held off and the AHB-Lite bus idle
  logic        rst_n = 1'b0;
  logic        ro_valid = 1'b0;
  logic        ro_ready;
  logic [63:0] ro_data = '0;
  logic [1:0]  ro_patch = '0;
  logic [7:0]  ro_round = '0;
  logic        pr_valid;
  logic        pr_ready = 1'b1;
  logic [31:0] pr_data;
  logic        hresetn = 1'b0;
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic        hwrite = 1'b0;
  logic [1:0]  htrans = '0;
  logic [2:0]  hsize = 3'd2;
  logic        hready = 1'b1;
  logic [31:0] hwdata = '0;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;
  logic        trst_n = 1'b0;
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  logic        tdo;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [39:0] scan_in = '0;
  logic [39:0] scan_out;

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

  // verdict
  int error_count = 0;

  function automatic void finish_run();
    if (finished)
      return;
    if (error_count == 0)
      $display("MBIST NETLIST PASS");
    else
      $display("MBIST NETLIST FAIL after %0d errors", error_count);
    finished = 1;
  endfunction

  function automatic void fail(string message);
    if (finished)
      return;
    error_count++;
    $display("MBIST ERROR at %0.1f ns: %s", $realtime, message);
  endfunction

  function automatic void check(bit condition, string message);
    if (!condition)
      fail(message);
  endfunction

  // SRAM models found in the netlist, counted by the models themselves
  int sram_count;
  int sram_seen [0:7];

  // JTAG driver
  // These are the bench's JTAG tasks without its request process and its
  // string-keyed array, which icarus does not read. tms and tdi change on the
  // falling edge of tck, and tdo, which the TAP changes on the falling edge,
  // is captured on the rising edge.
  localparam logic [3:0]  IR_IDCODE = 4'b0001;
  localparam logic [3:0]  IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0]  IR_MBIST_STATUS = 4'b1001;
  localparam logic [31:0] IDCODE_VALUE = 32'h0DEC_0A57;

  bit jtag_in_idle = 0;
  bit tdo_reported = 0;

  task automatic jtag_step(input bit mode, input bit data_in, output bit data_out);
    @(negedge tck);
    tms = mode;
    tdi = data_in;
    @(posedge tck);
    data_out = tdo;
  endtask

  // a step taken outside Shift-IR and Shift-DR, where tdo is 0
  task automatic jtag_move(input bit mode, input string state);
    bit data_out;

    jtag_step(mode, 0, data_out);
    if (data_out !== 1'b0 && !tdo_reported) begin
      fail($sformatf("JTAG: tdo is %b in %s", data_out, state));
      tdo_reported = 1;
    end
  endtask

  // from Run-Test/Idle through Capture, Shift, Exit1 and Update back to Run-Test/Idle
  task automatic jtag_scan(input bit ir, input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    bit data_bit;

    if (!jtag_in_idle)
      jtag_move(0, "Test-Logic-Reset");
    jtag_in_idle = 1;
    data_out = '0;
    jtag_move(1, "Run-Test/Idle");
    if (ir)
      jtag_move(1, "Select-DR-Scan");
    jtag_move(0, ir ? "Select-IR-Scan" : "Select-DR-Scan");
    jtag_move(0, ir ? "Capture-IR" : "Capture-DR");
    for (int i = 0; i < length; i++) begin
      jtag_step(i == length - 1, data_in[i], data_bit);
      data_out[i] = data_bit;
    end
    jtag_move(1, ir ? "Exit1-IR" : "Exit1-DR");
    jtag_move(0, ir ? "Update-IR" : "Update-DR");
  endtask

  task automatic jtag_load(input logic [3:0] instruction);
    logic [63:0] captured;

    jtag_scan(1, 4, {60'b0, instruction}, captured);
    if (captured[3:0] !== 4'b0001)
      fail($sformatf("JTAG: instruction register captured %b, expected 0001", captured[3:0]));
  endtask

  task automatic jtag_check_idcode();
    logic [63:0] value;

    jtag_load(IR_IDCODE);
    jtag_scan(0, 32, '0, value);
    if (value[31:0] !== IDCODE_VALUE)
      fail($sformatf("JTAG: IDCODE shifted out %h, expected %h", value[31:0], IDCODE_VALUE));
  endtask

  task automatic mbist_run(input bit run);
    logic [63:0] unused;

    jtag_load(IR_MBIST_CTRL);
    jtag_scan(0, 1, {63'b0, run}, unused);
  endtask

  task automatic mbist_status(output logic [9:0] status);
    logic [63:0] value;

    jtag_load(IR_MBIST_STATUS);
    jtag_scan(0, 10, '0, value);
    status = value[9:0];
  endtask

  task automatic mbist_wait_done(output logic [9:0] status);
    logic [63:0] value;
    int          polls;

    polls = 0;
    jtag_load(IR_MBIST_STATUS);
    do begin
      jtag_scan(0, 10, '0, value);
      polls++;
    end while (value[0] !== 1'b1 && polls < 100 && !finished);
    status = value[9:0];
    if (value[0] !== 1'b1)
      fail($sformatf("MBIST: done never rose in %0d status scans", polls));
  endtask

  // simulated time limit
  real limit_ns = 100000.0;

  initial begin
    void'($value$plusargs("limit_ns=%f", limit_ns));
    while (!finished) begin
      #1000.0;
      if ($realtime > limit_ns) begin
        fail($sformatf("time limit: no verdict within %0.0f ns", limit_ns));
        finish_run();
      end
    end
    $finish;
  end

  task automatic wait_ready(input logic level, input int cycles, input string what);
    int waited;

    waited = 0;
    while (ro_ready !== level && waited < cycles && !finished) begin
      @(negedge clk);
      waited++;
    end
    check(ro_ready === level, $sformatf("ro_ready is %b, not %b, %0d cycles %s", ro_ready, level, cycles, what));
  endtask

  // March C- through the TAP, then the status against the expected result
  int         expected_fail = -1;
  logic [9:0] status;
  logic [9:0] expected;
  string      failing;

  initial begin
    void'($value$plusargs("expect_fail=%d", expected_fail));
    expected = (expected_fail >= 0 && expected_fail < 8) ? {8'(1 << expected_fail), 2'b11} : 10'b01;

    // resets, released away from every clock edge
    repeat (20)
      @(negedge hclk);
    trst_n = 1'b1;
    hresetn = 1'b1;
    @(negedge clk);
    #(0.3 * clk_period);
    rst_n = 1'b1;
    wait_ready(1'b1, 2000, "after the core reset");

    // every SRAM model must have found its own index in its instance name
    check(sram_count == 8, $sformatf("%0d SRAM models in the netlist, expected 8", sram_count));
    for (int i = 0; i < 8; i++)
      check(sram_seen[i] == 1, $sformatf("%0d SRAM models took index %0d", sram_seen[i], i));

    jtag_check_idcode();
    mbist_status(status);
    check(status[0] === 1'b0, $sformatf("MBIST status %b shows done before the run", status));

    // run
    mbist_run(1);
    wait_ready(1'b0, 200, "after run = 1");
    mbist_wait_done(status);
    failing = "";
    for (int i = 0; i < 8; i++)
      if (status[2 + i] === 1'b1)
        failing = {failing, $sformatf(" %0d", i)};
    if (failing == "")
      failing = " none";
    $display("MBIST status %b: done %b, any fail %b, failing SRAMs%s", status, status[0], status[1], failing);
    if (expected_fail >= 0)
      check(status === expected, $sformatf("MBIST status %b, expected %b, a fail on SRAM %0d alone",
                                           status, expected, expected_fail));
    else
      check(status === expected, $sformatf("MBIST status %b, expected %b, a pass on every SRAM", status, expected));

    // leave
    mbist_run(0);
    wait_ready(1'b1, 2000, "after run = 0");
    finish_run();
  end

endmodule
