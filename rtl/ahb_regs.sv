module ahb_regs (
  input  logic          hclk,
  input  logic          hresetn,

  // AHB-Lite slave
  input  logic          hsel,
  input  logic [11:0]   haddr,
  input  logic          hwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]    htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [2:0]    hsize,
  input  logic          hready,
  input  logic [31:0]   hwdata,
  output logic          hreadyout,
  output logic          hresp,
  output logic [31:0]   hrdata,

  // configuration to the core
  output logic          cfg_enable,
  output logic          cfg_flush,
  output logic [63:0]   cfg_spatial,
  output logic [1535:0] cfg_cal,
  output logic          apply_req,
  output logic          snap_req,

  // core levels, not synchronized
  input  logic          apply_ack,
  input  logic          snap_ack,
  input  logic          apply_needed,
  input  logic          core_in_reset,

  // core snapshot, stable while snap_ack is high
  input  logic [31:0]   snap_rounds,
  input  logic [15:0]   snap_seq_errors,
  input  logic [15:0]   snap_incomplete,
  input  logic [15:0]   snap_overrun,
  input  logic [15:0]   snap_latency,
  input  logic [127:0]  snap_round_cycles,
  input  logic [2:0]    snap_state,
  input  logic [31:0]   snap_pairs,

  input  logic          scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic          test_mode
  /* verilator lint_on UNUSEDSIGNAL */
);

  localparam int CAL_WORDS = 48;
  localparam int SNAP_BITS = 259;

  localparam logic [31:0] ID_VALUE = 32'h4E51_0001;
  localparam logic [31:0] SPATIAL_RESET = 32'h4040_4040;
  localparam logic [31:0] CAL_RESET = 32'hFFFF_FFFF;
  localparam logic [2:0] STALE_CYCLES = 3'd5;

  // word addresses
  localparam logic [9:0] WORD_ID = 10'h000;
  localparam logic [9:0] WORD_CTRL = 10'h001;
  localparam logic [9:0] WORD_STATUS = 10'h002;
  localparam logic [9:0] WORD_COMMAND = 10'h003;
  localparam logic [9:0] WORD_SPATIAL0 = 10'h004;
  localparam logic [9:0] WORD_SPATIAL1 = 10'h005;
  localparam logic [9:0] WORD_SNAP_FIRST = 10'h008;
  localparam logic [9:0] WORD_SNAP_LAST = 10'h011;
  localparam logic [9:0] WORD_CAL_FIRST = 10'h040;
  localparam logic [9:0] WORD_CAL_LAST = 10'h06F;

  logic                 apply_ack_sync;
  logic                 snap_ack_sync;
  logic                 apply_needed_sync;
  logic                 core_reset_sync;

  logic                 reset_seen;
  logic                 clear_regs;

  logic                 accept;
  logic [9:0]           word;
  logic                 size_ok;
  logic                 hit_id;
  logic                 hit_ctrl;
  logic                 hit_status;
  logic                 hit_command;
  logic                 hit_spatial0;
  logic                 hit_spatial1;
  logic                 hit_snap;
  logic                 hit_cal;
  logic                 hit_weight;
  logic                 readable;
  logic                 writable;
  logic                 apply_busy;
  logic                 address_error;
  logic                 write_ok;

  logic                 command_phase;
  logic                 ctrl_select;
  logic [1:0]           spatial_select;
  logic [CAL_WORDS-1:0] cal_select;
  logic [6:0]           read_word;

  logic                 command_wait;
  logic                 command_error;
  logic                 command_apply;
  logic                 command_snap;

  logic                 apply_pending;
  logic                 apply_auto;
  logic                 apply_done;
  logic                 apply_wait;
  logic [2:0]           apply_stale_count;
  logic                 apply_stale;
  logic                 snap_pending;
  logic                 snap_capture;
  logic                 snap_wait;
  logic [2:0]           snap_stale_count;
  logic                 snap_stale;

  logic                 ctrl_enable;
  logic                 ctrl_flush;
  logic [31:0]          spatial_word [2];
  logic [31:0]          cal_word [CAL_WORDS];

  logic                 snap_load;
  logic                 snap_clk;
  logic [SNAP_BITS-1:0] snap_in;
  logic [SNAP_BITS-1:0] snap_held;

  // core levels
  bit_sync u_apply_ack_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (apply_ack),
    .q     (apply_ack_sync)
  );

  bit_sync u_snap_ack_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (snap_ack),
    .q     (snap_ack_sync)
  );

  bit_sync u_apply_needed_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (apply_needed),
    .q     (apply_needed_sync)
  );

  bit_sync u_core_reset_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (core_in_reset),
    .q     (core_reset_sync)
  );

  // register clear two cycles after hresetn
  always_ff @(posedge hclk) begin
    reset_seen <= !hresetn;
    clear_regs <= reset_seen;
  end

  // address phase decode
  assign accept = hsel && hready && htrans[1];
  assign word = haddr[11:2];
  assign size_ok = (hsize == 3'b010) && (haddr[1:0] == 2'b00);

  assign hit_id = word == WORD_ID;
  assign hit_ctrl = word == WORD_CTRL;
  assign hit_status = word == WORD_STATUS;
  assign hit_command = word == WORD_COMMAND;
  assign hit_spatial0 = word == WORD_SPATIAL0;
  assign hit_spatial1 = word == WORD_SPATIAL1;
  assign hit_snap = (word >= WORD_SNAP_FIRST) && (word <= WORD_SNAP_LAST);
  assign hit_cal = (word >= WORD_CAL_FIRST) && (word <= WORD_CAL_LAST);

  assign hit_weight = hit_ctrl || hit_spatial0 || hit_spatial1 || hit_cal;
  assign readable = hit_id || hit_ctrl || hit_status || hit_spatial0 || hit_spatial1 || hit_snap || hit_cal;
  assign writable = hit_weight || hit_command;

  // An apply that starts on this edge counts as pending, so that no write
  // completes after the request has risen.
  assign apply_busy = apply_pending || apply_auto;

  assign address_error = !size_ok || (hwrite ? !writable : !readable) || (hwrite && hit_weight && apply_busy);
  assign write_ok = accept && hwrite && !address_error;

  // data phase, registered write decode
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      command_phase <= 1'b0;
      ctrl_select <= 1'b0;
      spatial_select <= '0;
      read_word <= '0;
    end else if (hready) begin
      command_phase <= write_ok && hit_command;
      ctrl_select <= write_ok && hit_ctrl;
      spatial_select[0] <= write_ok && hit_spatial0;
      spatial_select[1] <= write_ok && hit_spatial1;
      read_word <= word[6:0];
    end
  end

  for (genvar k = 0; k < CAL_WORDS; k++) begin : g_cal_select
    always_ff @(posedge hclk) begin
      if (!hresetn) begin
        cal_select[k] <= 1'b0;
      end else if (hready) begin
        cal_select[k] <= write_ok && hit_cal && (word[5:0] == k[5:0]);
      end
    end
  end

  // commands are decoded from hwdata in one wait state
  assign command_wait = command_phase && !hreadyout && !hresp;
  assign command_error = (hwdata[0] && (apply_pending || core_reset_sync)) || (hwdata[1] && (snap_pending || core_reset_sync));
  assign command_apply = command_wait && hwdata[0] && !command_error;
  assign command_snap = command_wait && hwdata[1] && !command_error;

  // response
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      hreadyout <= 1'b1;
      hresp <= 1'b0;
    end else if (accept && address_error) begin
      hreadyout <= 1'b0;
      hresp <= 1'b1;
    end else if (write_ok && hit_command) begin
      hreadyout <= 1'b0;
      hresp <= 1'b0;
    end else if (command_wait && command_error) begin
      hreadyout <= 1'b0;
      hresp <= 1'b1;
    end else begin
      hreadyout <= 1'b1;
      hresp <= hresp && !hreadyout;
    end
  end

  // Stale acknowledges. The core can still acknowledge a request that
  // hresetn cleared, up to about two hclk cycles after the reset. Such an
  // acknowledge is ignored until it has been low for STALE_CYCLES cycles,
  // and a request made in that time waits for it before it rises.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      apply_stale_count <= STALE_CYCLES;
      snap_stale_count <= STALE_CYCLES;
    end else begin
      if (apply_stale) begin
        apply_stale_count <= apply_ack_sync ? STALE_CYCLES : apply_stale_count - 3'd1;
      end
      if (snap_stale) begin
        snap_stale_count <= snap_ack_sync ? STALE_CYCLES : snap_stale_count - 3'd1;
      end
    end
  end

  assign apply_stale = apply_stale_count != 3'd0;
  assign snap_stale = snap_stale_count != 3'd0;

  // apply handshake
  assign apply_pending = apply_req || apply_wait || (apply_ack_sync && !apply_stale);
  assign apply_auto = apply_needed_sync && !apply_pending && !core_reset_sync && !reset_seen && !clear_regs;
  assign apply_done = apply_req && apply_ack_sync;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      apply_req <= 1'b0;
      apply_wait <= 1'b0;
    end else if (apply_done) begin
      apply_req <= 1'b0;
    end else if (apply_wait && !apply_stale) begin
      apply_req <= 1'b1;
      apply_wait <= 1'b0;
    end else if (command_apply || apply_auto) begin
      apply_req <= !apply_stale;
      apply_wait <= apply_stale;
    end
  end

  // snapshot handshake
  assign snap_pending = snap_req || snap_wait || (snap_ack_sync && !snap_stale);
  assign snap_capture = snap_req && snap_ack_sync;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      snap_req <= 1'b0;
      snap_wait <= 1'b0;
    end else if (snap_capture) begin
      snap_req <= 1'b0;
    end else if (snap_wait && !snap_stale) begin
      snap_req <= 1'b1;
      snap_wait <= 1'b0;
    end else if (command_snap) begin
      snap_req <= !snap_stale;
      snap_wait <= snap_stale;
    end
  end

  // control
  // A write in the first transfer after hresetn lands on the clear edge and
  // wins over it, so that transfer is not lost.
  always_ff @(posedge hclk) begin
    if (ctrl_select) begin
      ctrl_enable <= hwdata[0];
      ctrl_flush <= hwdata[1];
    end else if (clear_regs) begin
      ctrl_enable <= 1'b1;
      ctrl_flush <= 1'b0;
    end else if (apply_done) begin
      ctrl_flush <= 1'b0;
    end
  end

  // spatial and calibrated weights, one clock gate per word
  for (genvar k = 0; k < 2; k++) begin : g_spatial
    logic        load;
    logic        gated_clk;
    logic [31:0] value;

    assign load = spatial_select[k] || clear_regs;

    clock_gate u_gate (
      .clk         (hclk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= spatial_select[k] ? hwdata : SPATIAL_RESET;
    end

    assign spatial_word[k] = value;
  end

  for (genvar k = 0; k < CAL_WORDS; k++) begin : g_cal
    logic        load;
    logic        gated_clk;
    logic [31:0] value;

    assign load = cal_select[k] || clear_regs;

    clock_gate u_gate (
      .clk         (hclk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= cal_select[k] ? hwdata : CAL_RESET;
    end

    assign cal_word[k] = value;
    assign cfg_cal[32*k +: 32] = value;
  end

  assign cfg_enable = ctrl_enable;
  assign cfg_flush = ctrl_flush;
  assign cfg_spatial = {spatial_word[1], spatial_word[0]};

  // snapshot copy, taken while the synchronized acknowledge is high
  assign snap_in = {snap_pairs, snap_state, snap_round_cycles, snap_latency, snap_overrun, snap_incomplete, snap_seq_errors, snap_rounds};
  assign snap_load = snap_capture || core_reset_sync;

  clock_gate u_snap_gate (
    .clk         (hclk),
    .enable      (snap_load),
    .test_enable (scan_en),
    .gated_clk   (snap_clk)
  );

  always_ff @(posedge snap_clk) begin
    if (core_reset_sync) begin
      snap_held <= '0;
    end else begin
      snap_held <= snap_in;
    end
  end

  // read data
  always_comb begin
    hrdata = '0;
    if (read_word[6]) begin
      if (read_word[5:4] != 2'b11) begin
        hrdata = cal_word[read_word[5:0]];
      end
    end else begin
      case (read_word[5:0])
        6'h00: hrdata = ID_VALUE;
        6'h01: hrdata = {30'b0, ctrl_flush, ctrl_enable};
        6'h02: hrdata = {28'b0, snap_pending, core_reset_sync, apply_needed_sync, apply_pending};
        6'h04: hrdata = spatial_word[0];
        6'h05: hrdata = spatial_word[1];
        6'h08: hrdata = snap_held[31:0];
        6'h09: hrdata = snap_held[63:32];
        6'h0A: hrdata = {16'b0, snap_held[79:64]};
        6'h0B: hrdata = {16'b0, snap_held[95:80]};
        6'h0C: hrdata = snap_held[127:96];
        6'h0D: hrdata = snap_held[159:128];
        6'h0E: hrdata = snap_held[191:160];
        6'h0F: hrdata = snap_held[223:192];
        6'h10: hrdata = {29'b0, snap_held[226:224]};
        6'h11: hrdata = snap_held[258:227];
        default: hrdata = '0;
      endcase
    end

    // a read in the first transfer after hresetn sees the values being cleared
    if (clear_regs) begin
      if (read_word[6] && read_word[5:4] != 2'b11) begin
        hrdata = CAL_RESET;
      end else if (read_word == 7'h01) begin
        hrdata = 32'h0000_0001;
      end else if (read_word == 7'h04 || read_word == 7'h05) begin
        hrdata = SPATIAL_RESET;
      end
    end
  end

endmodule
