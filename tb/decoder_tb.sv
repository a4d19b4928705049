`timescale 1ns/1ps

module decoder_tb;

  // clocks
  real clk_period = 1.25;
  real tck_period = 40.0;

  // 0.1% off 5 ns, so the phase of hclk against clk sweeps through a run
  real hclk_period = 5.005;
  bit  finished = 0;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic tck = 1'b0;

  // The clocks stop once the verdict is out, so the run ends without
  // $finish and its verdict stays the last line.
  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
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

  // ports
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
  logic        hready;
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

  // hready is the decoder's own, except while the bench plays another slave's wait states
  logic foreign_stall = 1'b0;

  assign hready = hreadyout & ~foreign_stall;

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

  `include "bench_report.svh"
  `include "bench_case.svh"
  `include "bench_ahb.svh"
  `include "bench_jtag.svh"
  `include "bench_stream.svh"
  `include "bench_steps.svh"
  `include "bench_runs.svh"
  `include "bench_directed.svh"

  // test selection
  // Each run has its own process, so that the simulator builds the runs as
  // separate functions and not as one that holds every run.
  localparam int RUN_COUNT = 12;
  localparam string RUN_NAMES [RUN_COUNT] = '{
    "burst_workload", "latency", "random", "model_cases", "backpressure", "malformed",
    "flush_full", "registers", "jtag_mbist", "mbist_traffic", "reset_core", "reset_fabric_tap"};

  function automatic bit selected(string name);
    string test;

    if (!$value$plusargs("test=%s", test))
      test = "burst_workload";
    return test == name;
  endfunction

  initial begin
    bit known = 0;

    void'($value$plusargs("case_root=%s", case_root));
    foreach (RUN_NAMES[i])
      known |= selected(RUN_NAMES[i]);
    if (!known)
      fail("unknown +test");
    note($sformatf("BENCH clk period %0.3f ns", clk_period));
  end

  initial if (selected("burst_workload")) begin run_burst_workload(); finish_run(); end
  initial if (selected("latency")) begin run_latency(); run_latency_saturation(); finish_run(); end
  initial if (selected("random")) begin run_random(); finish_run(); end
  initial if (selected("model_cases")) begin run_model_cases(); run_directed_cases(); finish_run(); end
  initial if (selected("backpressure")) begin run_backpressure(); run_arbitration(); finish_run(); end
  initial if (selected("malformed")) begin run_malformed(); finish_run(); end
  initial if (selected("flush_full")) begin run_flush_full(); run_flush_retire(); finish_run(); end
  initial if (selected("registers")) begin run_registers(); run_snapshot_update(); finish_run(); end
  initial if (selected("jtag_mbist")) begin run_jtag_mbist(); run_mbist_exit_beat(); finish_run(); end
  initial if (selected("mbist_traffic")) begin run_mbist_traffic(); finish_run(); end
  initial if (selected("reset_core")) begin run_reset_core(); run_test_mode_reset(); run_short_core_resets(); finish_run(); end
  initial if (selected("reset_fabric_tap")) begin run_reset_fabric_tap(); run_fabric_reset_handshakes(); finish_run(); end

endmodule
