  // directed cases of the model: the partner search with roots above 63,
  // a reused slot whose boundary flags were set, a contact below the root
  task automatic run_directed_cases();
    string names [$];

    watchdog_ns = $realtime + 100000.0;
    case_list("pair_search_roots,boundary_restart,boundary_through_child", names);
    foreach (names[i])
      run_case(names[i]);
  endtask

  // pairs of every tile waiting at once, then released
  localparam int COLLECT_FIFO_DEPTH = 16;

  // a pair is taken at the rising edge that follows, so both are read between the edges
  bit          watch_pairs = 0;
  logic [31:0] watched_pairs [$];
  longint      watched_cycles [$];

  always @(negedge clk) begin
    #(0.25 * clk_period);
    if (watch_pairs && pr_valid === 1'b1 && pr_ready === 1'b1) begin
      watched_pairs.push_back(pr_data);
      watched_cycles.push_back(core_cycle);
    end
  end

  task automatic hold_pairs_until_flushed(string name, output bit loaded, output int total);
    start_case(name, loaded);
    total = 0;
    if (!loaded)
      return;
    pr_ready_mode = 2;
    replay(-1);
    flush_window();
    repeat (200)
      @(negedge clk);
    check(pairs_received == 0, $sformatf("%s: %0d pairs taken with pr_ready low", name, pairs_received));
    check(pr_valid === 1'b1, $sformatf("%s: no pair waits on pr_* after the flush", name));
    total = pairs_outstanding();
    check(total > 2 * COLLECT_FIFO_DEPTH, $sformatf("%s: %0d pairs, too few to see the arbitration", name, total));
  endtask

  task automatic run_arbitration();
    bit          loaded;
    int          total;
    int          left [8];
    int          last_seen [8];
    int          order [$];
    int          waited = 0;

    watchdog_ns = $realtime + 100000.0;
    hold_pairs_until_flushed("arbitration", loaded, total);
    if (!loaded)
      return;
    foreach (left[tile]) begin
      left[tile] = expected_pairs[tile].size();
      last_seen[tile] = -1;
    end

    watched_pairs.delete();
    watched_cycles.delete();
    watch_pairs = 1;
    pr_ready_mode = 0;
    while (watched_pairs.size() < total && waited < 2000 && !finished) begin
      @(negedge clk);
      waited++;
    end
    #(0.5 * clk_period);
    watch_pairs = 0;
    if (watched_pairs.size() != total) begin
      fail($sformatf("arbitration: %0d of %0d pairs left", watched_pairs.size(), total));
      return;
    end
    foreach (watched_pairs[i]) begin
      order.push_back(watched_pairs[i][31:29]);
      if (i > 0 && watched_cycles[i] != watched_cycles[i - 1] + 1)
        fail($sformatf("arbitration: no pair left for %0d cycles after pair %0d", watched_cycles[i] - watched_cycles[i - 1] - 1, i - 1));
    end

    note($sformatf("BENCH arbitration: %0d pairs in %0d cycles after the release", total,
                   watched_cycles[total - 1] - watched_cycles[0] + 1));

    // The FIFO was full at the release, and the tile chosen then was kept.
    // From that pair on, every tile with pairs waiting had one at the collector.
    foreach (order[i]) begin
      int tile = order[i];
      int next_tile = -1;

      left[tile]--;
      if (i > COLLECT_FIFO_DEPTH && last_seen[tile] >= COLLECT_FIFO_DEPTH)
        check(i - last_seen[tile] <= 8, $sformatf("arbitration: tile %0d waited %0d pairs for its turn",
                                                  tile, i - last_seen[tile] - 1));
      last_seen[tile] = i;
      if (i < COLLECT_FIFO_DEPTH || i + 1 >= order.size())
        continue;
      for (int step = 1; step <= 8 && next_tile < 0; step++)
        if (left[(tile + step) % 8] > 0)
          next_tile = (tile + step) % 8;
      check(order[i + 1] == next_tile,
            $sformatf("arbitration: pair %0d came from tile %0d after tile %0d, expected tile %0d", i + 1,
                      order[i + 1], tile, next_tile));
    end
    finish_case();
  endtask

  // snapshots taken while a pair leaves in every cycle, so each capture meets
  // an update of the pair counter
  task automatic run_snapshot_update();
    bit          loaded;
    int          total;
    int          lower;
    int          upper;
    longint      cycle_lower;
    longint      cycle_upper;
    logic [31:0] value;
    logic [31:0] previous = '0;
    int          met = 0;
    int          taken = 0;

    watchdog_ns = $realtime + 100000.0;
    hold_pairs_until_flushed("arbitration", loaded, total);
    if (!loaded)
      return;

    pr_ready_mode = 0;
    while (pairs_received < total - 8 && !finished) begin
      lower = pairs_received;
      cycle_lower = core_cycle;
      take_snapshot();
      upper = pairs_received;
      cycle_upper = core_cycle;
      reg_read(REG_SNAP_PAIRS, value);
      taken++;
      check(value >= lower && value <= upper,
            $sformatf("snapshot %0d: SNAP_PAIRS %0d, but %0d pairs were taken before the command and %0d by its end",
                      taken, value, lower, upper));
      check(value > previous, $sformatf("snapshot %0d: SNAP_PAIRS %0d after %0d", taken, value, previous));
      previous = value;
      if (upper < total && upper - lower + 1 >= cycle_upper - cycle_lower)
        met++;
    end
    check(met >= 2, $sformatf("snapshot: %0d snapshots taken with a pair leaving in every cycle, expected 2 or more", met));
    note($sformatf("BENCH snapshot: %0d snapshots during the stream, %0d with a pair leaving in every cycle", taken, met));

    // every update is in the counter after the stream
    wait_case_pairs(2000);
    take_snapshot();
    reg_expect(REG_SNAP_PAIRS, pairs_received, "snapshot after the stream");
    check(pairs_received == total, $sformatf("snapshot: %0d of %0d pairs taken", pairs_received, total));
    finish_case();
  endtask

  // Every round accepted before a flush is paired by the time flush busy falls,
  // so its pairs leave within the drain of the FIFOs and slices, without more input.
  localparam int FLUSH_DRAIN_CYCLES = 32;

  task automatic run_flush_retire();
    bit   loaded;
    bit   stored [64];
    int   flushes = 0;
    int   line;
    logic [31:0] word;

    watchdog_ns = $realtime + 100000.0;
    start_case("flush_retire", loaded);
    if (!loaded)
      return;
    foreach (stored[round])
      stored[round] = 0;

    for (line = 0; line < case_beat_count; line++) begin
      if (!case_beats[line][79]) begin
        stored[case_beats[line][69:64]] = 1;
        continue;
      end
      check(case_beats[line][7:0] == 8'd1, "flush_retire: the case holds a command other than a flush");
      replay(line);
      check(beat_pointer == line, $sformatf("flush_retire: replay stopped at line %0d, not at the flush", beat_pointer));
      flush_window();
      beat_pointer++;
      flushes++;
      repeat (FLUSH_DRAIN_CYCLES)
        @(negedge clk);
      for (int tile = 0; tile < 8; tile++) begin
        foreach (expected_pairs[tile][i]) begin
          word = expected_pairs[tile][i];
          if (stored[word[28:23]]) begin
            fail($sformatf("tile %0d: pair %h of a round before flush %0d still missing after flush busy fell",
                           tile, word, flushes));
            break;
          end
        end
      end
    end
    check(flushes >= 2, $sformatf("flush_retire: %0d flushes in the case, expected 2 or more", flushes));
    replay(-1);
    finish_case();
  endtask

  // In test mode rst_n reaches the core without the synchronizer, so a pulse
  // that spans no rising edge of clk resets nothing.
  task automatic run_test_mode_reset();
    bit          loaded;
    logic [31:0] value;

    watchdog_ns = $realtime + 100000.0;
    start_case("random_2", loaded);
    if (!loaded)
      return;
    fork
      replay(-1);
      begin
        int waited = 0;

        while (beat_pointer < case_beat_count / 2 && !finished)
          @(negedge clk);
        test_mode = 1'b1;
        do begin
          @(negedge clk);
          waited++;
        end while (ro_ready !== 1'b1 && waited < 200);
        check(ro_ready === 1'b1, "test_mode_reset: ro_ready low before the pulse");
        #(0.1 * clk_period);
        rst_n = 1'b0;
        #(0.3 * clk_period);
        rst_n = 1'b1;
        @(negedge clk);
        check(ro_ready === 1'b1, "test_mode_reset: ro_ready low after a pulse of rst_n between two clock edges");
        repeat (20)
          @(negedge clk);
        test_mode = 1'b0;
        for (int i = 0; i < 6; i++) begin
          reg_read(REG_STATUS, value);
          check(value[2:0] == 3'b000, $sformatf("test_mode_reset: STATUS %h after a pulse that no clock edge saw", value));
        end
      end
    join
    finish_case();
  endtask
