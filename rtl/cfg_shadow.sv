module cfg_shadow (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  // fabric registers, stable while apply_req is high
  input  logic          cfg_enable,
  input  logic          cfg_flush,
  input  logic [63:0]   cfg_spatial,
  input  logic [1535:0] cfg_cal,

  // handshakes with the fabric
  input  logic          apply_req,
  output logic          apply_ack,
  output logic          apply_needed,
  input  logic          snap_req,
  output logic          snap_ack,

  // snapshot registers
  output logic [31:0]   snap_rounds,
  output logic [15:0]   snap_seq_errors,
  output logic [15:0]   snap_incomplete,
  output logic [15:0]   snap_overrun,
  output logic [15:0]   snap_latency,
  output logic [127:0]  snap_round_cycles,
  output logic [2:0]    snap_state,
  output logic [31:0]   snap_pairs,

  // shadow registers
  output logic          shadow_enable,
  output logic [63:0]   shadow_spatial,
  output logic [1535:0] shadow_cal,
  output logic          flush_start,

  // input hold for the copy
  output logic          hold_req,
  input  logic          hold_ack,

  // MBIST entry
  input  logic          mbist_active,
  input  logic [7:0]    ring_idle,
  output logic          datapath_idle,

  // status sources
  input  logic [7:0]    entry_written,
  input  logic          seq_error,
  input  logic          incomplete,
  input  logic [7:0]    st_overrun,
  input  logic          pair_sent,
  input  logic [7:0]    ring_flush_busy,
  input  logic [127:0]  round_cycles_max,
  input  logic [127:0]  latency_max
);

  // cycles from a held input to an empty weight pipeline and write bus
  localparam int DrainCycles = 8;

  // cycles from an MBIST entry until every ring has seen its load hold
  localparam int SettleCycles = 16;

  typedef enum logic [1:0] {
    ApplyIdle,
    ApplyHold,
    ApplyCopy,
    ApplyAck
  } apply_state_t;

  typedef enum logic [1:0] {
    SnapIdle,
    SnapCapture,
    SnapAck
  } snap_state_t;

  logic          apply_seen;
  logic          snap_seen;
  apply_state_t  apply_state;
  logic [3:0]    drain_count;
  logic          copy;
  logic          shadow_clk;
  snap_state_t   snapshot_state;
  logic          capture;
  logic          snapshot_clk;
  logic          flush_busy;
  logic [2:0]    flush_settle;
  logic [7:0]    ring_flush_q;
  logic [7:0]    overrun_q;
  logic [7:0]    entries_q;
  logic [3:0]    entries_added;
  logic [32:0]   rounds_sum;
  logic          pair_sent_q;
  logic [3:0]    overrun_added;
  logic [16:0]   overrun_sum;
  logic [31:0]   rounds_count;
  logic [15:0]   seq_count;
  logic [15:0]   incomplete_count;
  logic [15:0]   overrun_count;
  logic [31:0]   pairs_count;
  logic [7:0][15:0] latency_by_ring;
  logic [2:0]    latency_index;
  logic [15:0]   latency_all;
  logic [4:0]    settle_count;
  logic          rings_idle_q;

  // request synchronizers
  bit_sync u_apply_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (apply_req),
    .q     (apply_seen)
  );

  bit_sync u_snap_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (snap_req),
    .q     (snap_seen)
  );

  // apply: hold the input at a round boundary, drain, copy, acknowledge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      apply_state <= ApplyIdle;
      drain_count <= 4'd0;
    end else begin
      case (apply_state)
        ApplyIdle: begin
          if (apply_seen) begin
            apply_state <= ApplyHold;
          end
        end
        ApplyHold: begin
          if (!apply_seen) begin
            apply_state <= ApplyIdle;
          end else if (hold_ack && drain_count == 4'(DrainCycles - 1)) begin
            apply_state <= ApplyCopy;
          end
        end
        ApplyCopy: begin
          apply_state <= ApplyAck;
        end
        default: begin
          if (!apply_seen) begin
            apply_state <= ApplyIdle;
          end
        end
      endcase
      if (apply_state == ApplyHold && hold_ack) begin
        drain_count <= drain_count + 4'd1;
      end else begin
        drain_count <= 4'd0;
      end
    end
  end

  assign hold_req = apply_state == ApplyHold;
  assign copy = apply_state == ApplyCopy;
  assign apply_ack = apply_state == ApplyAck;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      apply_needed <= 1'b1;
      shadow_enable <= 1'b0;
      flush_start <= 1'b0;
    end else begin
      if (copy) begin
        apply_needed <= 1'b0;
        shadow_enable <= cfg_enable;
      end
      flush_start <= copy & cfg_flush;
    end
  end

  // The weights are clocked only at a copy. They are not reset, because the
  // input stays closed after a core reset until the first copy has filled them.
  clock_gate u_shadow_gate (
    .clk         (clk),
    .enable      (copy),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    shadow_spatial <= cfg_spatial;
    shadow_cal <= cfg_cal;
  end

  // flush busy from the copy until every ring is done
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_flush_q <= 8'd0;
      flush_busy <= 1'b0;
      flush_settle <= 3'd0;
    end else begin
      ring_flush_q <= ring_flush_busy;
      if (copy && cfg_flush) begin
        flush_busy <= 1'b1;
        flush_settle <= 3'd0;
      end else if (flush_settle != 3'd4) begin
        flush_settle <= flush_settle + 3'd1;
      end else if (ring_flush_q == 8'd0) begin
        flush_busy <= 1'b0;
      end
    end
  end

  // status counters, saturating
  always_comb begin
    overrun_added = 4'd0;
    entries_added = 4'd0;
    for (int t = 0; t < 8; t++) begin
      overrun_added = overrun_added + {3'd0, overrun_q[t]};
      entries_added = entries_added + {3'd0, entries_q[t]};
    end
  end

  assign overrun_sum = {1'b0, overrun_count} + {13'd0, overrun_added};
  assign rounds_sum = {1'b0, rounds_count} + {29'd0, entries_added};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overrun_q <= 8'd0;
      entries_q <= 8'd0;
      pair_sent_q <= 1'b0;
      rounds_count <= 32'd0;
      seq_count <= 16'd0;
      incomplete_count <= 16'd0;
      overrun_count <= 16'd0;
      pairs_count <= 32'd0;
    end else begin
      overrun_q <= st_overrun;
      entries_q <= entry_written;
      pair_sent_q <= pair_sent;
      if (rounds_sum[32]) begin
        rounds_count <= 32'hffffffff;
      end else begin
        rounds_count <= rounds_sum[31:0];
      end
      if (seq_error && seq_count != 16'hffff) begin
        seq_count <= seq_count + 16'd1;
      end
      if (incomplete && incomplete_count != 16'hffff) begin
        incomplete_count <= incomplete_count + 16'd1;
      end
      if (overrun_sum[16]) begin
        overrun_count <= 16'hffff;
      end else begin
        overrun_count <= overrun_sum[15:0];
      end
      if (pair_sent_q && pairs_count != 32'hffffffff) begin
        pairs_count <= pairs_count + 32'd1;
      end
    end
  end

  // largest latency over the rings, one ring a cycle
  assign latency_by_ring = latency_max;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      latency_index <= 3'd0;
      latency_all <= 16'd0;
    end else begin
      latency_index <= latency_index + 3'd1;
      if (latency_by_ring[latency_index] > latency_all) begin
        latency_all <= latency_by_ring[latency_index];
      end
    end
  end

  // snapshot: capture, acknowledge, wait for the request to fall
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snapshot_state <= SnapIdle;
    end else begin
      case (snapshot_state)
        SnapIdle: begin
          if (snap_seen) begin
            snapshot_state <= SnapCapture;
          end
        end
        SnapCapture: begin
          snapshot_state <= SnapAck;
        end
        default: begin
          if (!snap_seen) begin
            snapshot_state <= SnapIdle;
          end
        end
      endcase
    end
  end

  assign capture = snapshot_state == SnapCapture;
  assign snap_ack = snapshot_state == SnapAck;

  // the gate also opens during reset so that the synchronous reset is seen
  clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (capture | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    if (!rst_n) begin
      snap_rounds <= 32'd0;
      snap_seq_errors <= 16'd0;
      snap_incomplete <= 16'd0;
      snap_overrun <= 16'd0;
      snap_latency <= 16'd0;
      snap_round_cycles <= 128'd0;
      snap_state <= 3'd0;
      snap_pairs <= 32'd0;
    end else begin
      snap_rounds <= rounds_count;
      snap_seq_errors <= seq_count;
      snap_incomplete <= incomplete_count;
      snap_overrun <= overrun_count;
      snap_latency <= latency_all;
      snap_round_cycles <= round_cycles_max;
      snap_state <= {mbist_active, shadow_enable, flush_busy};
      snap_pairs <= pairs_count;
    end
  end

  // MBIST entry: input closed, holds settled, every ring idle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle_count <= 5'd0;
      rings_idle_q <= 1'b0;
      datapath_idle <= 1'b0;
    end else begin
      if (!mbist_active) begin
        settle_count <= 5'd0;
      end else if (settle_count != 5'(SettleCycles)) begin
        settle_count <= settle_count + 5'd1;
      end
      rings_idle_q <= &ring_idle;
      datapath_idle <= mbist_active && (settle_count == 5'(SettleCycles)) && rings_idle_q;
    end
  end

endmodule
