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
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [39:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [39:0] scan_out
);

  // core reset
  logic                rst_sync_n;
  logic                core_rst_n;
  logic                datapath_rst_n;
  logic                core_in_reset;

  // fabric registers
  logic                cfg_enable;
  logic                cfg_flush_bit;
  logic [63:0]         cfg_spatial;
  logic [1535:0]       cfg_cal;
  logic                apply_req;
  logic                apply_ack;
  logic                apply_needed;
  logic                snap_req;
  logic                snap_ack;
  logic [31:0]         snap_rounds;
  logic [15:0]         snap_seq_errors;
  logic [15:0]         snap_incomplete;
  logic [15:0]         snap_overrun;
  logic [15:0]         snap_latency;
  logic [127:0]        snap_round_cycles;
  logic [2:0]          snap_state;
  logic [31:0]         snap_pairs;

  // core shadow and holds
  logic                shadow_enable;
  logic [63:0]         shadow_spatial;
  logic [1535:0]       shadow_cal;
  logic                flush_start;
  logic                hold_req;
  logic                hold_ack;
  logic                datapath_idle;

  // readout and weight unit
  logic                beat_valid;
  logic                beat_store;
  logic [1:0]          beat_patch;
  logic [2:0]          beat_index;
  logic [2:0]          beat_count;
  logic                beat_restart;
  logic [7:0]          beat_round;
  logic [63:0]         beat_data;
  logic                seq_error;
  logic                incomplete;

  // write bus: weight unit, slice at columns 0 and 1, slice at columns 2 and 3
  logic [7:0]          bus_enable;
  logic [1:0]          bus_word;
  logic [7:0]          bus_round;
  logic [63:0]         bus_weights;
  logic [7:0]          bus_defects;
  logic [7:0]          west_enable;
  logic [1:0]          west_word;
  logic [7:0]          west_round;
  logic [63:0]         west_weights;
  logic [7:0]          west_defects;
  logic [3:0]          east_enable;
  logic [1:0]          east_word;
  logic [7:0]          east_round;
  logic [63:0]         east_weights;
  logic [7:0]          east_defects;

  // per tile
  logic [7:0]          ring_enable;
  logic [7:0][1:0]     ring_word;
  logic [7:0][7:0]     ring_round;
  logic [7:0][63:0]    ring_weights;
  logic [7:0][7:0]     ring_defects;
  logic [7:0]          ring_low;
  logic [7:0]          ring_idle;
  logic [7:0]          entry_written;
  logic [7:0]          ring_flush_busy;
  logic [7:0][15:0]    round_cycles_max;
  logic [7:0][15:0]    latency_max;
  logic [7:0]          func_enable;
  logic [7:0]          func_write;
  logic [7:0][7:0]     func_address;
  logic [7:0][63:0]    func_write_data;
  logic [7:0]          func_last;
  logic [7:0]          ram_enable;
  logic [7:0]          ram_write;
  logic [7:0][7:0]     ram_address;
  logic [7:0][63:0]    ram_write_data;
  logic [7:0][63:0]    ram_read_data;
  logic [7:0]          wl_valid;
  logic [7:0]          wl_ready;
  logic [7:0][63:0]    wl_data;
  logic [7:0]          wl_last;
  logic [7:0]          cfg_flush;
  logic [7:0]          st_busy;
  logic [7:0]          st_overrun;
  logic [7:0]          tile_pr_valid;
  logic [7:0]          tile_pr_ready;
  logic [7:0][31:0]    tile_pr_data;
  logic [7:0]          collect_valid;
  logic [7:0]          collect_ready;
  logic [7:0][31:0]    collect_data;
  logic                pair_sent;

  // MBIST
  logic                mbist_run_tck;
  logic                mbist_active;
  logic                mbist_exit;
  logic                collar_select;
  logic [1:0]          mb_cmd;
  logic [7:0]          mb_addr;
  logic                mb_checker;
  logic                mb_invert;
  logic                mb_clear;
  logic                done_core;
  logic [7:0]          fail_core;
  logic [7:0]          mbist_fail;
  logic [7:0]          collar_fail;
  logic [1:0]          cluster_select;
  logic [1:0][1:0]     cluster_cmd;
  logic [1:0][7:0]     cluster_addr;
  logic [1:0]          cluster_checker;
  logic [1:0]          cluster_invert;
  logic [1:0]          cluster_clear;

  // Core reset: asynchronous assertion at the synchronizer, then one more
  // register that every tile and the core logic see as a synchronous reset.
  // The datapath copy also pulses at an MBIST exit.
  reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_sync_n)
  );

  always_ff @(posedge clk) begin
    core_rst_n <= rst_sync_n;
    datapath_rst_n <= rst_sync_n & ~mbist_exit;
  end

  assign core_in_reset = ~rst_sync_n;

  // fabric registers
  ahb_regs u_ahb_regs (
    .hclk              (hclk),
    .hresetn           (hresetn),
    .hsel              (hsel),
    .haddr             (haddr),
    .hwrite            (hwrite),
    .htrans            (htrans),
    .hsize             (hsize),
    .hready            (hready),
    .hwdata            (hwdata),
    .hreadyout         (hreadyout),
    .hresp             (hresp),
    .hrdata            (hrdata),
    .cfg_enable        (cfg_enable),
    .cfg_flush         (cfg_flush_bit),
    .cfg_spatial       (cfg_spatial),
    .cfg_cal           (cfg_cal),
    .apply_req         (apply_req),
    .snap_req          (snap_req),
    .apply_ack         (apply_ack),
    .snap_ack          (snap_ack),
    .apply_needed      (apply_needed),
    .core_in_reset     (core_in_reset),
    .snap_rounds       (snap_rounds),
    .snap_seq_errors   (snap_seq_errors),
    .snap_incomplete   (snap_incomplete),
    .snap_overrun      (snap_overrun),
    .snap_latency      (snap_latency),
    .snap_round_cycles (snap_round_cycles),
    .snap_state        (snap_state),
    .snap_pairs        (snap_pairs),
    .scan_en           (scan_en),
    .test_mode         (test_mode)
  );

  // core shadow, handshakes and status
  cfg_shadow u_cfg_shadow (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .cfg_enable        (cfg_enable),
    .cfg_flush         (cfg_flush_bit),
    .cfg_spatial       (cfg_spatial),
    .cfg_cal           (cfg_cal),
    .apply_req         (apply_req),
    .apply_ack         (apply_ack),
    .apply_needed      (apply_needed),
    .snap_req          (snap_req),
    .snap_ack          (snap_ack),
    .snap_rounds       (snap_rounds),
    .snap_seq_errors   (snap_seq_errors),
    .snap_incomplete   (snap_incomplete),
    .snap_overrun      (snap_overrun),
    .snap_latency      (snap_latency),
    .snap_round_cycles (snap_round_cycles),
    .snap_state        (snap_state),
    .snap_pairs        (snap_pairs),
    .shadow_enable     (shadow_enable),
    .shadow_spatial    (shadow_spatial),
    .shadow_cal        (shadow_cal),
    .flush_start       (flush_start),
    .hold_req          (hold_req),
    .hold_ack          (hold_ack),
    .mbist_active      (mbist_active),
    .ring_idle         (ring_idle),
    .datapath_idle     (datapath_idle),
    .entry_written     (entry_written),
    .seq_error         (seq_error),
    .incomplete        (incomplete),
    .st_overrun        (st_overrun),
    .pair_sent         (pair_sent),
    .ring_flush_busy   (ring_flush_busy),
    .round_cycles_max  (round_cycles_max),
    .latency_max       (latency_max)
  );

  // readout stream
  readout_if u_readout_if (
    .clk           (clk),
    .rst_n         (datapath_rst_n),
    .port_enable   (rst_sync_n),
    .ro_valid      (ro_valid),
    .ro_ready      (ro_ready),
    .ro_data       (ro_data),
    .ro_patch      (ro_patch),
    .ro_round      (ro_round),
    .shadow_enable (shadow_enable),
    .apply_needed  (apply_needed),
    .mbist_active  (mbist_active),
    .mbist_exit    (mbist_exit),
    .ring_low      (ring_low),
    .hold_req      (hold_req),
    .hold_ack      (hold_ack),
    .beat_valid    (beat_valid),
    .beat_store    (beat_store),
    .beat_patch    (beat_patch),
    .beat_index    (beat_index),
    .beat_count    (beat_count),
    .beat_restart  (beat_restart),
    .beat_round    (beat_round),
    .beat_data     (beat_data),
    .seq_error     (seq_error),
    .incomplete    (incomplete)
  );

  weight_unit u_weight_unit (
    .clk          (clk),
    .rst_n        (datapath_rst_n),
    .beat_valid   (beat_valid),
    .beat_store   (beat_store),
    .beat_patch   (beat_patch),
    .beat_index   (beat_index),
    .beat_count   (beat_count),
    .beat_restart (beat_restart),
    .beat_round   (beat_round),
    .beat_data    (beat_data),
    .shadow_cal   (shadow_cal),
    .bus_enable   (bus_enable),
    .bus_word     (bus_word),
    .bus_round    (bus_round),
    .bus_weights  (bus_weights),
    .bus_defects  (bus_defects)
  );

  // write bus slices
  wbus_slice #(
    .TILES (8)
  ) u_wbus_slice_west (
    .clk         (clk),
    .rst_n       (datapath_rst_n),
    .in_enable   (bus_enable),
    .in_word     (bus_word),
    .in_round    (bus_round),
    .in_weights  (bus_weights),
    .in_defects  (bus_defects),
    .out_enable  (west_enable),
    .out_word    (west_word),
    .out_round   (west_round),
    .out_weights (west_weights),
    .out_defects (west_defects)
  );

  wbus_slice #(
    .TILES (4)
  ) u_wbus_slice_east (
    .clk         (clk),
    .rst_n       (datapath_rst_n),
    .in_enable   (west_enable[7:4]),
    .in_word     (west_word),
    .in_round    (west_round),
    .in_weights  (west_weights),
    .in_defects  (west_defects),
    .out_enable  (east_enable),
    .out_word    (east_word),
    .out_round   (east_round),
    .out_weights (east_weights),
    .out_defects (east_defects)
  );

  // MBIST controller and TAP
  jtag_tap u_jtag_tap (
    .tck           (tck),
    .trst_n        (trst_n),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .mbist_run_tck (mbist_run_tck),
    .done_core     (done_core),
    .fail_core     (fail_core)
  );

  mbist_ctrl u_mbist_ctrl (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .mbist_run_tck (mbist_run_tck),
    .datapath_idle (datapath_idle),
    .fail          (mbist_fail),
    .mbist_active  (mbist_active),
    .collar_select (collar_select),
    .mb_cmd        (mb_cmd),
    .mb_addr       (mb_addr),
    .mb_checker    (mb_checker),
    .mb_invert     (mb_invert),
    .mb_clear      (mb_clear),
    .mbist_exit    (mbist_exit),
    .done_core     (done_core),
    .fail_core     (fail_core),
    .scan_en       (scan_en),
    .test_mode     (test_mode)
  );

  // MBIST bus: one slice per cluster of two tile columns
  for (genvar c = 0; c < 2; c++) begin : g_cluster
    mbist_slice #(
      .FAIL_WIDTH (4)
    ) u_mbist_slice (
      .clk               (clk),
      .rst_n             (core_rst_n),
      .collar_select     (collar_select),
      .mb_cmd            (mb_cmd),
      .mb_addr           (mb_addr),
      .mb_checker        (mb_checker),
      .mb_invert         (mb_invert),
      .mb_clear          (mb_clear),
      .fail_in           (collar_fail[4*c +: 4]),
      .collar_select_out (cluster_select[c]),
      .mb_cmd_out        (cluster_cmd[c]),
      .mb_addr_out       (cluster_addr[c]),
      .mb_checker_out    (cluster_checker[c]),
      .mb_invert_out     (cluster_invert[c]),
      .mb_clear_out      (cluster_clear[c]),
      .fail_out          (mbist_fail[4*c +: 4])
    );
  end

  // ring controller, collar and memory of each tile
  for (genvar t = 0; t < 8; t++) begin : g_memory
    if (t < 4) begin : g_west
      assign ring_enable[t] = west_enable[t];
      assign ring_word[t] = west_word;
      assign ring_round[t] = west_round;
      assign ring_weights[t] = west_weights;
      assign ring_defects[t] = west_defects;
    end else begin : g_east
      assign ring_enable[t] = east_enable[t - 4];
      assign ring_word[t] = east_word;
      assign ring_round[t] = east_round;
      assign ring_weights[t] = east_weights;
      assign ring_defects[t] = east_defects;
    end

    ring_ctrl #(
      .BUS_DELAY (t < 4 ? 4 : 5)
    ) u_ring (
      .clk              (clk),
      .rst_n            (datapath_rst_n),
      .status_rst_n     (core_rst_n),
      .bus_enable       (ring_enable[t]),
      .bus_word         (ring_word[t]),
      .bus_round        (ring_round[t]),
      .bus_weights      (ring_weights[t]),
      .bus_defects      (ring_defects[t]),
      .cfg_spatial      (shadow_spatial[8*t +: 8]),
      .flush_start      (flush_start),
      .load_hold        (mbist_active),
      .func_enable      (func_enable[t]),
      .func_write       (func_write[t]),
      .func_address     (func_address[t]),
      .func_write_data  (func_write_data[t]),
      .func_last        (func_last[t]),
      .wl_valid         (wl_valid[t]),
      .wl_ready         (wl_ready[t]),
      .wl_last          (wl_last[t]),
      .wl_time          (wl_data[t][63:40]),
      .st_busy          (st_busy[t]),
      .cfg_flush        (cfg_flush[t]),
      .ring_low         (ring_low[t]),
      .ring_idle        (ring_idle[t]),
      .entry_written    (entry_written[t]),
      .flush_busy       (ring_flush_busy[t]),
      .round_cycles_max (round_cycles_max[t]),
      .latency_max      (latency_max[t])
    );

    sram_collar u_collar (
      .clk             (clk),
      .rst_n           (datapath_rst_n),
      .status_rst_n    (core_rst_n),
      .func_enable     (func_enable[t]),
      .func_write      (func_write[t]),
      .func_address    (func_address[t]),
      .func_write_data (func_write_data[t]),
      .func_last       (func_last[t]),
      .wl_valid        (wl_valid[t]),
      .wl_ready        (wl_ready[t]),
      .wl_data         (wl_data[t]),
      .wl_last         (wl_last[t]),
      .collar_select   (cluster_select[t / 4]),
      .mb_cmd          (cluster_cmd[t / 4]),
      .mb_addr         (cluster_addr[t / 4]),
      .mb_checker      (cluster_checker[t / 4]),
      .mb_invert       (cluster_invert[t / 4]),
      .mb_clear        (cluster_clear[t / 4]),
      .fail            (collar_fail[t]),
      .ram_enable      (ram_enable[t]),
      .ram_write       (ram_write[t]),
      .ram_address     (ram_address[t]),
      .ram_write_data  (ram_write_data[t]),
      .ram_read_data   (ram_read_data[t])
    );

    sram_256x64 u_sram (
      .clk        (clk),
      .enable     (ram_enable[t]),
      .write      (ram_write[t]),
      .address    (ram_address[t]),
      .write_data (ram_write_data[t]),
      .read_data  (ram_read_data[t])
    );
  end

  // tiles, t = 2p + type
  decoder_tile u_tile0 (
    .clk                (clk),
    .rst_n              (datapath_rst_n),
    .wl_valid           (wl_valid[0]),
    .wl_ready           (wl_ready[0]),
    .wl_data            (wl_data[0]),
    .wl_last            (wl_last[0]),
    .pr_valid           (tile_pr_valid[0]),
    .pr_ready           (tile_pr_ready[0]),
    .pr_data            (tile_pr_data[0]),
    .cfg_tile_id        (3'd0),
    .cfg_flush          (cfg_flush[0]),
    .st_busy            (st_busy[0]),
    .st_overrun         (st_overrun[0]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[3:0]),
    .scan_out           (scan_out[3:0])
  );

  decoder_tile u_tile1 (
    .clk                (clk),
    .rst_n              (datapath_rst_n),
    .wl_valid           (wl_valid[1]),
    .wl_ready           (wl_ready[1]),
    .wl_data            (wl_data[1]),
    .wl_last            (wl_last[1]),
    .pr_valid           (tile_pr_valid[1]),
    .pr_ready           (tile_pr_ready[1]),
    .pr_data            (tile_pr_data[1]),
    .cfg_tile_id        (3'd1),
    .cfg_flush          (cfg_flush[1]),
    .st_busy            (st_busy[1]),
    .st_overrun         (st_overrun[1]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[7:4]),
    .scan_out           (scan_out[7:4])
  );

  decoder_tile u_tile2 (
    .clk                (clk),
    .rst_n              (datapath_rst_n),
    .wl_valid           (wl_valid[2]),
    .wl_ready           (wl_ready[2]),
    .wl_data            (wl_data[2]),
    .wl_last            (wl_last[2]),
    .pr_valid           (tile_pr_valid[2]),
    .pr_ready           (tile_pr_ready[2]),
    .pr_data            (tile_pr_data[2]),
    .cfg_tile_id        (3'd2),
    .cfg_flush          (cfg_flush[2]),
    .st_busy            (st_busy[2]),
    .st_overrun         (st_overrun[2]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[11:8]),
    .scan_out           (scan_out[11:8])
  );

  decoder_tile u_tile3 (
    .clk                (clk),
    .rst_n              (datapath_rst_n),
    .wl_valid           (wl_valid[3]),
    .wl_ready           (wl_ready[3]),
    .wl_data            (wl_data[3]),
    .wl_last            (wl_last[3]),
    .pr_valid           (tile_pr_valid[3]),
    .pr_ready           (tile_pr_ready[3]),
    .pr_data            (tile_pr_data[3]),
    .cfg_tile_id        (3'd3),
    .cfg_flush          (cfg_flush[3]),
    .st_busy            (st_busy[3]),
    .st_overrun         (st_overrun[3]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[15:12]),
    .scan_out           (scan_out[15:12])
  );

  decoder_tile u_tile4 (
    .clk                (clk),
    .rst_n              (datapath_rst_n),
    .wl_valid           (wl_valid[4]),
    .wl_ready           (wl_ready[4]),
    .wl_data            (wl_data[4]),
    .wl_last            (wl_last[4]),
    .pr_valid           (tile_pr_valid[4]),
    .pr_ready           (tile_pr_ready[4]),
    .pr_data            (tile_pr_data[4]),
    .cfg_tile_id        (3'd4),
    .cfg_flush          (cfg_flush[4]),
    .st_busy            (st_busy[4]),
    .st_overrun         (st_overrun[4]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[19:16]),
    .scan_out           (scan_out[19:16])
  );

  decoder_tile u_tile5 (
    .clk                (clk),
    .rst_n              (datapath_rst_n),
    .wl_valid           (wl_valid[5]),
    .wl_ready           (wl_ready[5]),
    .wl_data            (wl_data[5]),
    .wl_last            (wl_last[5]),
    .pr_valid           (tile_pr_valid[5]),
    .pr_ready           (tile_pr_ready[5]),
    .pr_data            (tile_pr_data[5]),
    .cfg_tile_id        (3'd5),
    .cfg_flush          (cfg_flush[5]),
    .st_busy            (st_busy[5]),
    .st_overrun         (st_overrun[5]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[23:20]),
    .scan_out           (scan_out[23:20])
  );

  decoder_tile u_tile6 (
    .clk                (clk),
    .rst_n              (datapath_rst_n),
    .wl_valid           (wl_valid[6]),
    .wl_ready           (wl_ready[6]),
    .wl_data            (wl_data[6]),
    .wl_last            (wl_last[6]),
    .pr_valid           (tile_pr_valid[6]),
    .pr_ready           (tile_pr_ready[6]),
    .pr_data            (tile_pr_data[6]),
    .cfg_tile_id        (3'd6),
    .cfg_flush          (cfg_flush[6]),
    .st_busy            (st_busy[6]),
    .st_overrun         (st_overrun[6]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[27:24]),
    .scan_out           (scan_out[27:24])
  );

  decoder_tile u_tile7 (
    .clk                (clk),
    .rst_n              (datapath_rst_n),
    .wl_valid           (wl_valid[7]),
    .wl_ready           (wl_ready[7]),
    .wl_data            (wl_data[7]),
    .wl_last            (wl_last[7]),
    .pr_valid           (tile_pr_valid[7]),
    .pr_ready           (tile_pr_ready[7]),
    .pr_data            (tile_pr_data[7]),
    .cfg_tile_id        (3'd7),
    .cfg_flush          (cfg_flush[7]),
    .st_busy            (st_busy[7]),
    .st_overrun         (st_overrun[7]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[31:28]),
    .scan_out           (scan_out[31:28])
  );

  // pair streams: a slice at each tile, then one more for each column between
  // the tile and the collector at the east edge, so that no stage spans more
  // than one column of wire
  for (genvar t = 0; t < 8; t++) begin : g_pair
    localparam int STAGES = 4 - t / 2;

    logic        stage_valid [STAGES + 1];
    logic        stage_ready [STAGES + 1];
    logic [31:0] stage_data [STAGES + 1];

    assign stage_valid[0] = tile_pr_valid[t];
    assign tile_pr_ready[t] = stage_ready[0];
    assign stage_data[0] = tile_pr_data[t];

    for (genvar s = 0; s < STAGES; s++) begin : g_stage
      pair_slice u_slice (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .in_valid  (stage_valid[s]),
        .in_ready  (stage_ready[s]),
        .in_data   (stage_data[s]),
        .out_valid (stage_valid[s + 1]),
        .out_ready (stage_ready[s + 1]),
        .out_data  (stage_data[s + 1])
      );
    end

    assign collect_valid[t] = stage_valid[STAGES];
    assign stage_ready[STAGES] = collect_ready[t];
    assign collect_data[t] = stage_data[STAGES];
  end

  pair_collect u_pair_collect (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .port_enable (rst_sync_n),
    .in_valid    (collect_valid),
    .in_ready    (collect_ready),
    .in_data     (collect_data),
    .pr_valid    (pr_valid),
    .pr_ready    (pr_ready),
    .pr_data     (pr_data),
    .pair_sent   (pair_sent)
  );

  // top chains stay open until scan insertion
  assign scan_out[39:32] = '0;

endmodule
