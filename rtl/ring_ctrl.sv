module ring_ctrl #(
  parameter int BUS_DELAY = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        status_rst_n,

  // write bus
  input  logic        bus_enable,
  input  logic [1:0]  bus_word,
  input  logic [7:0]  bus_round,
  input  logic [63:0] bus_weights,
  input  logic [7:0]  bus_defects,

  // configuration and holds
  input  logic [7:0]  cfg_spatial,
  input  logic        flush_start,
  input  logic        load_hold,

  // memory port through the collar
  output logic        func_enable,
  output logic        func_write,
  output logic [7:0]  func_address,
  output logic [63:0] func_write_data,
  output logic        func_last,

  // weight load as seen by the tile
  input  logic        wl_valid,
  input  logic        wl_ready,
  input  logic        wl_last,
  input  logic [23:0] wl_time,

  // tile
  input  logic        st_busy,
  output logic        cfg_flush,

  // status
  output logic        ring_low,
  output logic        ring_idle,
  output logic        entry_written,
  output logic        flush_busy,
  output logic [15:0] round_cycles_max,
  output logic [15:0] latency_max
);

  logic [23:0] cycle;
  logic [5:0]  write_pointer;
  logic [5:0]  read_pointer;
  logic [6:0]  entries;
  logic        filling;
  logic [23:0] defects;
  logic [7:0]  round_number;
  logic [23:0] write_time;
  logic        word3_pending;
  logic [63:0] word3;
  logic        write_bus;
  logic        write_word3;
  logic        write_now;
  logic        load_active;
  logic [2:0]  read_word;
  logic        entry_ready;
  logic        issue_read;
  logic        word_accept;
  logic        load_done;
  logic        flush_pending;
  logic [6:0]  flush_left;
  logic [2:0]  flush_timer;
  logic [15:0] busy_cycles;
  logic        load_seen;
  logic        period_end;
  logic [15:0] stall_cycles;
  logic [23:0] elapsed;
  logic [15:0] latency;

  // cycle count, kept through an MBIST exit like the rest of the status
  always_ff @(posedge clk) begin
    if (!status_rst_n) begin
      cycle <= 24'd0;
    end else begin
      cycle <= cycle + 24'd1;
    end
  end

  // a bus word is written at once, word 3 in the next cycle, which the
  // readout interface keeps free of words for this ring
  assign write_bus = bus_enable;
  assign write_word3 = word3_pending;
  assign write_now = write_bus | write_word3;
  assign word3 = {write_time, cfg_spatial, round_number, defects};

  // reads for the tile take the cycles without a write
  assign word_accept = wl_valid & wl_ready;
  assign load_done = load_active & word_accept & wl_last;
  assign entry_ready = (entries != 7'd0) && !(flush_pending && flush_left == 7'd0) && !cfg_flush && !load_hold;
  assign issue_read = !write_now && wl_ready && (load_active ? (read_word != 3'd4) : entry_ready);

  always_comb begin
    func_enable = write_now | issue_read;
    func_write = write_now;
    func_last = issue_read && read_word == 3'd3;
    if (write_word3) begin
      func_address = {write_pointer, 2'd3};
      func_write_data = word3;
    end else if (write_bus) begin
      func_address = {write_pointer, bus_word};
      func_write_data = bus_weights;
    end else begin
      func_address = {read_pointer, read_word[1:0]};
      func_write_data = word3;
    end
  end

  // entry being filled
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word3_pending <= 1'b0;
      filling <= 1'b0;
    end else begin
      word3_pending <= write_bus && bus_word == 2'd2;
      if (write_bus) begin
        filling <= 1'b1;
      end else if (write_word3) begin
        filling <= 1'b0;
      end
    end
  end

  // Each byte has its own constant slice. Yosys turns an indexed slice here
  // into one with a negative start, which Verilator then reads as 0.
  always_ff @(posedge clk) begin
    for (int w = 0; w < 3; w++) begin
      if (write_bus && bus_word == 2'(w)) begin
        defects[8*w +: 8] <= bus_defects;
      end
    end
    if (write_bus && bus_word == 2'd2) begin
      round_number <= bus_round;
      write_time <= cycle - 24'(BUS_DELAY);
    end
  end

  // ring pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 6'd0;
      read_pointer <= 6'd0;
      entries <= 7'd0;
    end else begin
      if (write_word3) begin
        write_pointer <= write_pointer + 6'd1;
      end
      if (load_done) begin
        read_pointer <= read_pointer + 6'd1;
      end
      entries <= entries + {6'd0, write_word3} - {6'd0, load_done};
    end
  end

  // load of one entry
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_active <= 1'b0;
      read_word <= 3'd0;
    end else if (load_done) begin
      load_active <= 1'b0;
      read_word <= 3'd0;
    end else if (issue_read) begin
      load_active <= 1'b1;
      read_word <= read_word + 3'd1;
    end
  end

  // Flush after the entries accepted before the copy. A flush applied during
  // a flush moves the point, and the entries before it are retired next.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_pending <= 1'b0;
      flush_left <= 7'd0;
      cfg_flush <= 1'b0;
      flush_timer <= 3'd0;
    end else begin
      if (flush_start) begin
        flush_pending <= 1'b1;
        flush_left <= entries - {6'd0, load_done};
      end else if (flush_pending && load_done && flush_left != 7'd0) begin
        flush_left <= flush_left - 7'd1;
      end
      if (!cfg_flush) begin
        flush_timer <= 3'd0;
        if (flush_pending && !flush_start && flush_left == 7'd0 && !load_active && !st_busy) begin
          cfg_flush <= 1'b1;
        end
      end else if (flush_timer != 3'd4) begin
        flush_timer <= flush_timer + 3'd1;
      end else if (!st_busy) begin
        cfg_flush <= 1'b0;
        flush_pending <= flush_start || flush_left != 7'd0;
      end
    end
  end

  assign flush_busy = flush_pending;

  // rounds that began with a load
  assign period_end = !st_busy && (busy_cycles != 16'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_cycles <= 16'd0;
      load_seen <= 1'b0;
    end else begin
      if (!st_busy) begin
        busy_cycles <= 16'd0;
      end else if (busy_cycles != 16'hffff) begin
        busy_cycles <= busy_cycles + 16'd1;
      end
      load_seen <= (load_seen & ~period_end) | word_accept;
    end
  end

  always_ff @(posedge clk) begin
    if (!status_rst_n) begin
      round_cycles_max <= 16'd0;
    end else if (period_end && load_seen && busy_cycles > round_cycles_max) begin
      round_cycles_max <= busy_cycles;
    end
  end

  // Weight-path latency at the acceptance of word 3, saturating. The ring
  // holds 64 entries, so an entry can wait 2^24 cycles, where its write time
  // wraps, only after a stall of 65,535 cycles without a load, which
  // saturates the latency of the entry loaded next.
  always_ff @(posedge clk) begin
    if (!rst_n || entries == 7'd0 || load_done) begin
      stall_cycles <= 16'd0;
    end else if (stall_cycles != 16'hffff) begin
      stall_cycles <= stall_cycles + 16'd1;
    end
  end

  assign elapsed = cycle - wl_time;
  assign latency = (elapsed[23:16] != 8'd0 || stall_cycles == 16'hffff) ? 16'hffff : elapsed[15:0];

  always_ff @(posedge clk) begin
    if (!status_rst_n) begin
      latency_max <= 16'd0;
    end else if (load_done && latency > latency_max) begin
      latency_max <= latency;
    end
  end

  // room for one more round plus the beats in flight
  assign ring_low = (entries + {6'd0, filling}) > 7'd62;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_idle <= 1'b1;
      entry_written <= 1'b0;
    end else begin
      ring_idle <= !word3_pending && !load_active;
      entry_written <= write_word3;
    end
  end

endmodule
