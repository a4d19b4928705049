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

  // directed beats and their expected pairs
  localparam logic [7:0] LLR_ZERO = 8'sd100;
  localparam logic [7:0] LLR_ONE = -8'sd100;

  task automatic offer_beat(int patch, int round, logic [63:0] data);
    logic [79:0] line;
    bit          accepted;
    longint      cycle;

    line = '0;
    line[63:0] = data;
    line[71:64] = round;
    line[73:72] = patch;
    send_beat(line, accepted, cycle);
    check(accepted, $sformatf("readout: beat of patch %0d round %0d not taken", patch, round));
  endtask

  function automatic logic [31:0] pair_word(int tile, int round_a, int ancilla_a, int round_b, int ancilla_b);
    return {3'(tile), 6'(round_a), 5'(ancilla_a), 6'(round_b), 5'(ancilla_b), 3'b0, round_b != round_a, 3'b0};
  endfunction

  function automatic void start_directed_scoring();
    foreach (expected_pairs[tile]) begin
      expected_pairs[tile].delete();
      tile_received[tile] = 0;
    end
    defect_balance.delete();
    defects_tracked = 0;
    pairs_by_defect = 0;
    pairs_received = 0;
    scoring = 1;
  endfunction

  // A beat that waits at the MBIST exit must be taken by the reset readout
  // state, so its round is the one that drop records. Rounds 40 (its last
  // beat only) and 41 are then lead-in, and round 42 is the first stored.
  task automatic run_mbist_exit_beat();
    localparam int FIRST_ROUND = 40;
    logic [31:0] rounds_before;
    logic [31:0] pairs_before;
    logic [63:0] data;
    bit          streaming = 1;
    bit          rose = 0;
    int          low_after = 0;

    watchdog_ns = $realtime + 100000.0;
    take_snapshot();
    reg_read(REG_SNAP_ROUNDS, rounds_before);
    reg_read(REG_SNAP_PAIRS, pairs_before);
    mbist_enter("before a beat waits at its exit");
    mbist_check_pass("before a beat waits at its exit");
    ready_held_low = 1;

    // defects on ancillas 0 and 3 of tile 0 from round 42 on, which pair with each other
    start_directed_scoring();
    expected_pairs[0].push_back(pair_word(0, FIRST_ROUND + 2, 0, FIRST_ROUND + 2, 3));

    @(negedge clk);
    fork
      begin
        offer_beat(0, FIRST_ROUND, {8{LLR_ZERO}});
        for (int round = FIRST_ROUND + 1; round <= FIRST_ROUND + 5; round++) begin
          for (int beat = 0; beat < 6; beat++) begin
            data = {8{LLR_ZERO}};
            if (round >= FIRST_ROUND + 2 && beat == 0) begin
              data[7:0] = LLR_ONE;
              data[31:24] = LLR_ONE;
            end
            offer_beat(0, round, data);
          end
        end
        ro_valid = 1'b0;
        streaming = 0;
      end
      begin
        ready_held_low = 0;
        mbist_run(0);
      end
      while (streaming && !finished) begin
        @(negedge clk);
        if (ro_ready === 1'b1)
          rose = 1;
        else if (rose && streaming)
          low_after++;
      end
    join
    check(rose, "MBIST exit: ro_ready never rose with a beat waiting");
    check(low_after == 0,
          $sformatf("MBIST exit: ro_ready low for %0d cycles after it first rose, with beats offered in every cycle", low_after));

    wait_case_pairs(4000);
    scoring = 0;
    take_snapshot();
    reg_expect(REG_SNAP_ROUNDS, rounds_before + 8, "rounds 42 to 45 stored after the beat of round 40 at the MBIST exit");
    reg_expect(REG_SNAP_PAIRS, pairs_before + 1, "pairs after the MBIST exit");
  endtask

  // Core resets shorter than an hclk period. Each pulse is placed so that the
  // core's reset, which ends on the second rising edge of clk after rst_n
  // rises, lies between two rising edges of hclk: a fabric that only samples
  // the level would miss it.
  localparam int SHORT_RESET_READS = 48;

  function automatic real next_clk_rise(real after);
    return clk_period / 2.0 + $ceil((after - clk_period / 2.0) / clk_period) * clk_period;
  endfunction

  task automatic core_reset_between_hclk_edges(real width);
    real margin = 0.03;
    real edge_at;
    real rise_at;

    do begin
      @(posedge hclk);
      edge_at = $realtime;
      rise_at = next_clk_rise(edge_at + width + 2.0 * margin);
    end while (rise_at + clk_period + margin > edge_at + hclk_period);
    #(rise_at - margin - width - edge_at);
    rst_n = 1'b0;
    #(width);
    rst_n = 1'b1;
  endtask

  task automatic run_short_core_resets();
    real         widths [3] = '{0.3, 1.25, 2.5};
    logic [31:0] status;
    logic [31:0] seen;
    bit          error;
    int          ids [$];

    watchdog_ns = $realtime + 100000.0;
    reset_all();
    foreach (widths[w]) begin
      string when = $sformatf("after a core reset of %0.2f ns", widths[w]);

      for (int round = 0; round < 3; round++)
        for (int patch = 0; patch < 4; patch++)
          patch_round(patch, round, 0, 5);
      repeat (20)
        @(negedge clk);
      take_snapshot();
      reg_expect(REG_SNAP_ROUNDS, 32'd8, "three whole rounds of each patch before a short core reset");

      // STATUS read in every hclk cycle across the pulse
      ids.delete();
      repeat (SHORT_RESET_READS)
        ids.push_back(ahb_post(0, REG_STATUS, '0, EXPECT_OKAY));
      core_reset_between_hclk_edges(widths[w]);
      seen = '0;
      foreach (ids[i]) begin
        ahb_collect(ids[i], error, status);
        seen |= status;
      end
      check(seen[2], $sformatf("STATUS never showed the core in reset in %0d reads across a pulse of %0.2f ns",
                               SHORT_RESET_READS, widths[w]));

      wait_core_started();
      reg_expect(REG_SNAP_ROUNDS, 32'h0, {"SNAP_ROUNDS with no snapshot ", when});
      take_snapshot();
      reg_expect(REG_SNAP_ROUNDS, 32'h0, {"first snapshot ", when});
    end
  endtask

  // hresetn in the cycle that begins up to four cycles after the data phase
  // of an apply or snapshot command, when the core may already have
  // acknowledged the request that the reset clears
  localparam int HRESET_LATEST = 4;
  localparam int HANDSHAKE_READS = 16;

  // A request crosses two synchronizers each way and the handshake has four
  // phases, so pending cannot fall before the fourth read after the command.
  localparam int HANDSHAKE_MINIMUM = 4;

  // STATUS reads queued right behind a command
  task automatic handshake_reads(logic [31:0] mask, string what, output int pending_reads);
    logic [31:0] status;
    bit          error;
    bit          ended = 0;
    int          ids [$];

    repeat (HANDSHAKE_READS)
      ids.push_back(ahb_post(0, REG_STATUS, '0, EXPECT_OKAY));
    pending_reads = 0;
    foreach (ids[i]) begin
      ahb_collect(ids[i], error, status);
      if ((status & mask) == 0)
        ended = 1;
      else if (!ended)
        pending_reads++;
    end
    check(pending_reads >= HANDSHAKE_MINIMUM,
          $sformatf("%s: pending cleared after %0d STATUS reads, too soon for a handshake with the core", what, pending_reads));
    wait_status(mask, 0, 200, what);
  endtask

  task automatic command_handshake(logic [31:0] command, string what, output int pending_reads);
    void'(ahb_post(1, REG_COMMAND, command, EXPECT_OKAY, what));
    handshake_reads(command == COMMAND_APPLY ? STATUS_APPLY_PENDING : STATUS_SNAPSHOT_PENDING, what, pending_reads);
  endtask

  task automatic check_enable_applied(bit enable, string when);
    logic [31:0] value;
    int          waited = 0;

    while (ro_ready !== enable && waited < 40) begin
      @(negedge clk);
      waited++;
    end
    check(ro_ready === enable, $sformatf("ro_ready %b after an apply of enable %0d %s", ro_ready, enable, when));
    read_snapshot(REG_SNAP_STATE, value);
    check(value[1] == enable, $sformatf("SNAP_STATE shows enable %0d after an apply of enable %0d %s", value[1], enable, when));
  endtask

  task automatic restore_enable(string when);
    int waited = 0;

    reg_write(REG_CTRL, 32'h1);
    apply_registers();
    while (ro_ready !== 1'b1 && waited < 40) begin
      @(negedge clk);
      waited++;
    end
    check(ro_ready === 1'b1, {"ro_ready low after an apply of enable 1 ", when});
  endtask

  // the apply after the reset copies what was written after it
  task automatic check_apply_after_fabric_reset(string when);
    int pending_reads;

    reg_write(REG_CTRL, 32'h0);
    command_handshake(COMMAND_APPLY, {"apply ", when}, pending_reads);
    check_enable_applied(0, when);
    restore_enable(when);
  endtask

  task automatic apply_meets_fabric_reset(int cycles, bit read_status);
    string when = $sformatf("after hresetn %0d cycles after an apply command", cycles);
    int    id;

    id = ahb_post(1, REG_COMMAND, COMMAND_APPLY, EXPECT_OKAY, "apply before hresetn");
    fabric_reset_after(id, cycles);
    fabric_reset_wait();
    if (read_status)
      id = ahb_post(0, REG_STATUS, 32'h0, EXPECT_DATA, {"first read of STATUS ", when});
    else
      id = ahb_post(1, REG_CAL0, 32'h5A5A_0002, EXPECT_OKAY, {"first write ", when});
    fabric_reset_release();
    ahb_wait(id);
    if (!read_status)
      reg_expect(REG_CAL0, 32'h5A5A_0002, {"CAL0 written in the first cycle ", when});
    reg_expect(REG_STATUS, 32'h0, {"STATUS ", when});
    check_apply_after_fabric_reset(when);
  endtask

  // An apply in the first or second cycle after release falls in the window
  // in which an acknowledge of the cleared request is ignored, so its request
  // waits before it rises and must still be copied. With no CTRL write after
  // the reset, enable 0 goes into the cleared apply, so that wherever the core
  // copied that apply, only a copy of the reset value brings ro_ready back.
  task automatic apply_first_after_fabric_reset(int cycles, bit write_ctrl);
    string when;
    int    id;
    int    pending_reads;

    if (write_ctrl) begin
      when = $sformatf("in the second cycle after hresetn %0d cycles after an apply command", cycles);
    end else begin
      when = $sformatf("in the first cycle after hresetn %0d cycles after an apply command", cycles);
      reg_write(REG_CTRL, 32'h0);
    end

    id = ahb_post(1, REG_COMMAND, COMMAND_APPLY, EXPECT_OKAY, "apply before hresetn");
    fabric_reset_after(id, cycles);
    fabric_reset_wait();
    if (write_ctrl)
      void'(ahb_post(1, REG_CTRL, 32'h0, EXPECT_OKAY, {"CTRL write before an apply ", when}));
    void'(ahb_post(1, REG_COMMAND, COMMAND_APPLY, EXPECT_OKAY, {"apply ", when}));
    fabric_reset_release();
    handshake_reads(STATUS_APPLY_PENDING, {"apply ", when}, pending_reads);
    check_enable_applied(!write_ctrl, when);
    if (write_ctrl)
      restore_enable(when);
    else
      check_apply_after_fabric_reset({"that follows an apply ", when});
  endtask

  // Pairs leave in every cycle from the end of the first command, so the
  // snapshot after the reset must hold a pair count taken after its own
  // command and not the capture of the cleared request.
  task automatic snapshot_meets_fabric_reset(int cycles, bit read_status);
    string       when = $sformatf("after hresetn %0d cycles after a snapshot command", cycles);
    logic [31:0] value;
    int          id;
    int          at_command;
    int          lower;
    int          upper;
    int          pending_reads;

    id = ahb_post(1, REG_COMMAND, COMMAND_SNAPSHOT, EXPECT_OKAY, "snapshot before hresetn");
    fabric_reset_after(id, cycles);
    ahb_wait(id);
    pr_ready_mode = read_status ? 2 : 0;
    at_command = pairs_received;
    fabric_reset_wait();
    if (read_status)
      id = ahb_post(0, REG_STATUS, 32'h0, EXPECT_DATA, {"first read of STATUS ", when});
    else
      id = ahb_post(1, REG_COMMAND, COMMAND_SNAPSHOT, EXPECT_OKAY, {"first snapshot command ", when});
    fabric_reset_release();
    lower = pairs_received;
    ahb_wait(id);
    pr_ready_mode = 2;
    if (read_status) begin
      reg_expect(REG_STATUS, 32'h0, {"STATUS ", when});
      command_handshake(COMMAND_SNAPSHOT, {"snapshot ", when}, pending_reads);
      return;
    end
    check(lower - at_command >= 4, $sformatf("%s: only %0d pairs left between the two commands", when, lower - at_command));
    wait_status(STATUS_SNAPSHOT_PENDING, 0, 200, {"snapshot ", when});
    upper = pairs_received;
    reg_read(REG_SNAP_PAIRS, value);
    check(value >= lower && value <= upper,
          $sformatf("SNAP_PAIRS %0d %s, but %0d pairs were taken before the command and %0d by its end",
                    value, when, lower, upper));
  endtask

  task automatic run_fabric_reset_handshakes();
    bit loaded;
    int total;

    watchdog_ns = $realtime + 100000.0;
    for (int cycles = 0; cycles <= HRESET_LATEST; cycles++) begin
      apply_meets_fabric_reset(cycles, 0);
      apply_meets_fabric_reset(cycles, 1);
      apply_first_after_fabric_reset(cycles, 0);
      apply_first_after_fabric_reset(cycles, 1);
    end

    hold_pairs_until_flushed("arbitration", loaded, total);
    if (!loaded)
      return;
    for (int cycles = 0; cycles <= HRESET_LATEST; cycles++) begin
      snapshot_meets_fabric_reset(cycles, 0);
      snapshot_meets_fabric_reset(cycles, 1);
    end
    pr_ready_mode = 0;
    finish_case();
  endtask

  // A round that waits in its ring for more than 65,535 cycles reads as the
  // largest latency, not as the wait modulo 65,536.
  localparam int LONG_STALL_CYCLES = 70000;

  task automatic wait_defects_paired(int limit_cycles);
    int waited = 0;
    bit open = 1;

    while (open && waited < limit_cycles && !finished) begin
      @(negedge clk);
      waited++;
      open = 0;
      foreach (defect_balance[key])
        open |= defect_balance[key] != 0;
    end
    check_defects_paired();
  endtask

  task automatic run_latency_saturation();
    logic [63:0] data;
    logic [31:0] value;

    watchdog_ns = $realtime + 150000.0;
    reset_all();
    patch_round(0, 0, 0, 5);
    patch_round(0, 1, 0, 5);
    start_directed_scoring();
    defects_tracked = 1;
    pairs_by_defect = 1;

    // ancillas 8w to 8w + 3 of both tiles of patch 0 flip in every round
    pr_ready_mode = 2;
    @(negedge clk);
    for (int round = 2; round < 14; round++) begin
      for (int beat = 0; beat < 6; beat++) begin
        data = {8{LLR_ZERO}};
        for (int lane = 0; lane < 4; lane++) begin
          if (round % 2 == 0)
            data[8 * lane +: 8] = LLR_ONE;
          defect_balance[defect_key(beat / 3, round, 8 * (beat % 3) + lane)] = 1;
        end
        offer_beat(0, round, data);
      end
    end
    ro_valid = 1'b0;
    repeat (LONG_STALL_CYCLES)
      @(negedge clk);
    check(pr_valid === 1'b1, "latency saturation: no pair waits after the long stall");

    pr_ready_mode = 0;
    flush_window();
    wait_defects_paired(2000);
    scoring = 0;
    pairs_by_defect = 0;
    take_snapshot();
    reg_expect(REG_SNAP_LATENCY, 32'd65535, "SNAP_LATENCY after a round waited 70,000 cycles");
    reg_read(REG_SNAP_ROUND_CYCLES0, value);
    check(value[15:0] == 16'hFFFF, $sformatf("SNAP_ROUND_CYCLES0: tile 0 took %0d cycles at most, expected 65535", value[15:0]));
    reg_expect(REG_SNAP_PAIRS, pairs_received, "SNAP_PAIRS after the long stall");
  endtask
