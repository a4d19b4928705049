  `include "bench_growth.svh"

  // sustained workload: throughput figures and the activity for power
  task automatic run_burst_workload();
    bit          loaded;
    longint      first [MEASURED_ROUNDS];
    longint      last [MEASURED_ROUNDS];
    int          beats [MEASURED_ROUNDS];
    longint      accept_cycles = 0;
    logic [31:0] value;
    int          round_cycles = 0;
    int          held = 0;
    int          longest_hold = 0;

    watchdog_ns = 150000.0;
    start_case("burst_workload", loaded);
    if (!loaded)
      return;
    check_sram_models();
`ifdef BENCH_NODE_PROBE
    growth_clear();
`endif

    // Only a full ring holds ro_ready low for more than one cycle in this
    // run, so a hold of 8 cycles shows that the rings filled.
    fork
      replay(-1);
      while (beat_pointer < case_beat_count && !finished) begin
        @(negedge clk);
        held = ro_valid && !ro_ready ? held + 1 : 0;
        if (held > longest_hold)
          longest_hold = held;
      end
    join
    check(longest_hold >= 8,
          $sformatf("burst_workload: ro_ready was held low for %0d cycles at most, so the rings never filled", longest_hold));

    foreach (beats[round]) begin
      beats[round] = 0;
      first[round] = 0;
      last[round] = 0;
    end
    for (int index = 0; index < case_beat_count; index++) begin
      int round = beat_round_ordinal[index];

      if (round < 0 || round >= MEASURED_ROUNDS)
        continue;
      if (case_beats[index][78:74] != 0)
        fail($sformatf("burst_workload: beat line %0d has idle cycles, so ro_valid is not held high", index));
      if (beats[round] == 0 || beat_accept_cycle[index] < first[round])
        first[round] = beat_accept_cycle[index];
      if (beats[round] == 0 || beat_accept_cycle[index] > last[round])
        last[round] = beat_accept_cycle[index];
      beats[round]++;
    end
    foreach (beats[round]) begin
      check(beats[round] == 24, $sformatf("burst_workload: round %0d has %0d beats, not 24", round, beats[round]));
      if (last[round] - first[round] + 1 > accept_cycles)
        accept_cycles = last[round] - first[round] + 1;
    end

    finish_case();
    for (int word = 0; word < 4; word++) begin
      reg_read(REG_SNAP_ROUND_CYCLES0 + 12'(4 * word), value);
      check(value[15:0] != 0 && value[31:16] != 0,
            $sformatf("burst_workload: SNAP_ROUND_CYCLES%0d is %h, a tile reports no round", word, value));
      if (value[15:0] > round_cycles)
        round_cycles = value[15:0];
      if (value[31:16] > round_cycles)
        round_cycles = value[31:16];
    end
    note($sformatf("FIGURE accept_cycles %0d", accept_cycles));
    note($sformatf("FIGURE round_cycles %0d", round_cycles));
    report_growth();
  endtask

  // weight path without contention
  task automatic run_latency();
    logic [31:0] value;

    watchdog_ns = 60000.0;
    run_case("latency");
    read_snapshot(REG_SNAP_LATENCY, value);
    check(value[15:0] != 0, "latency: SNAP_LATENCY reads 0 after rounds were loaded");
    note($sformatf("FIGURE weight_latency_cycles %0d", value[15:0]));

    // more exact round times, from rounds that grow across other edges
    run_case("round_times");
  endtask

  // the model's random cases, with gaps on ro_valid and stalls on pr_ready
  task automatic run_random();
    string names [$];
    bit    loaded;

    watchdog_ns = 200000.0;
    numbered_cases("random_", names);
    if (names.size() == 0)
      fail("no random cases found");
    foreach (names[i]) begin
      start_case(names[i], loaded);
      if (!loaded)
        continue;
      random_gaps = 1;
      pr_ready_mode = 1;

      // an apply of unchanged registers over live traffic leaves the pairs as they were
      fork
        replay(-1);
        begin
          while (beat_pointer < case_beat_count / 2 && !finished)
            @(negedge clk);
          apply_registers();
        end
      join
      pr_ready_mode = 0;
      finish_case();
      random_gaps = 0;
    end
  endtask

  task automatic run_model_cases();
    string names [$];

    watchdog_ns = 200000.0;
    case_list("dr2_stale_root,dr3_wrap,soft_weight_order,next_pair_root,spatial_weight_change,overrun,flush_repeat", names);
    foreach (names[i])
      run_case(names[i]);
  endtask

  // pairs held back until the rings fill and ro_ready falls, then released in bursts
  task automatic run_backpressure();
    string names [$];
    bit    loaded;
    bit    filled = 0;

    watchdog_ns = 200000.0;
    case_list("dr7_flush_full", names);
    start_case(names[0], loaded);
    if (!loaded)
      return;
    pr_ready_mode = 2;
    random_gaps = 1;
    fork
      replay(-1);
      begin
        int low = 0;

        while (!filled && beat_pointer < case_beat_count && !case_beats[beat_pointer][79] && !finished) begin
          @(negedge clk);
          low = ro_ready ? 0 : low + 1;
          filled = low >= 600;
        end
        check(filled, "backpressure: the case ended before the rings filled and ro_ready fell");
        pr_ready_mode = 1;
      end
    join
    finish_case();
    random_gaps = 0;
    pr_ready_mode = 0;
  endtask

  task automatic run_malformed();
    string names [$];

    watchdog_ns = 100000.0;
    case_list("malformed,incomplete_z,prime_partial", names);
    foreach (names[i])
      run_case(names[i]);
  endtask

  // flush with the rings full
  task automatic run_flush_full();
    string names [$];
    bit    loaded;
    int    stalled = 0;
    int    flush_line = -1;

    watchdog_ns = 150000.0;
    case_list("dr7_flush_full", names);
    start_case(names[0], loaded);
    if (!loaded)
      return;
    check(case_defects_known, "flush_full: the case gives no defect count to check");
    for (int index = 0; index < case_beat_count && flush_line < 0; index++)
      if (case_beats[index][79] && case_beats[index][7:0] == 8'd1)
        flush_line = index;
    check(flush_line >= 0, "flush_full: the case has no flush command");
    fork
      replay(-1);
      while (beat_pointer < flush_line && !finished) begin
        @(negedge clk);
        if (ro_valid && !ro_ready)
          stalled++;
      end
    join
    check(stalled > 0, "flush_full: ro_ready never fell before the flush, so the rings were not full");
    finish_case();
  endtask

  // register map, access types and the requests that meet
  task automatic patch_beat(int patch, int round, int beat, bit last);
    logic [79:0] line;
    bit          accepted;
    longint      cycle;

    line = '0;
    line[63:0] = {8{8'd100}};
    line[71:64] = round;
    line[73:72] = patch;
    send_beat(line, accepted, cycle);
    check(accepted, "readout: beat not taken");
    if (last)
      ro_valid = 1'b0;
  endtask

  task automatic patch_round(int patch, int round, int first_beat, int last_beat);
    @(negedge clk);
    for (int beat = first_beat; beat <= last_beat; beat++)
      patch_beat(patch, round, beat, beat == last_beat);
  endtask

  task automatic watch_apply(string what);
    logic [31:0] status;
    logic [31:0] seen = '0;
    bit          error;
    int          ids [$];
    int          rounds = 0;

    do begin
      ids.delete();
      repeat (8)
        ids.push_back(ahb_post(0, REG_STATUS, '0, EXPECT_OKAY));
      foreach (ids[i]) begin
        ahb_collect(ids[i], error, status);
        seen |= status;
      end
      rounds++;
    end while ((status & 32'h7) != 0 && rounds < 100 && !finished);
    check((status & 32'h7) == 0, $sformatf("%s: STATUS still %h", what, status));
    check(seen[0], $sformatf("%s: the fabric started no apply by itself", what));
  endtask

  task automatic run_registers();
    logic [31:0] value;
    logic [31:0] state;
    bit          error;
    int          polls;
    logic [11:0] unmapped [14] = '{12'h018, 12'h01C, 12'h048, 12'h04C, 12'h0FC, 12'h1C0, 12'h1FC,
                                   12'h204, 12'h404, 12'h804, 12'h20C, 12'h80C, 12'h310, 12'hFFC};
    logic [11:0] read_only [12] = '{12'h000, 12'h008, 12'h020, 12'h024, 12'h028, 12'h02C, 12'h030,
                                    12'h034, 12'h038, 12'h03C, 12'h040, 12'h044};
    int          write_ids [40];
    bit          refused [40];
    int          phase;
    int          stalls;
    bit          streaming;

    watchdog_ns = 100000.0;

    // fabric out of reset, core still in reset
    rst_n = 1'b0;
    trst_n = 1'b0;
    repeat (20)
      @(negedge hclk);
    core_checks = 1;
    trst_n = 1'b1;
    jtag_in_idle = 0;
    fabric_reset_release();
    fabric_checks = 1;
    repeat (4)
      @(negedge hclk);

    reg_expect(REG_ID, ID_VALUE, "reset value");
    reg_expect(REG_CTRL, 32'h1, "reset value");
    reg_expect(REG_SPATIAL0, 32'h4040_4040, "reset value");
    reg_expect(REG_SPATIAL1, 32'h4040_4040, "reset value");
    for (int word = 0; word < 48; word++)
      reg_expect(REG_CAL0 + 12'(4 * word), 32'hFFFF_FFFF, "reset value");
    for (int address = 'h20; address <= 'h44; address += 4)
      reg_expect(12'(address), 32'h0, "snapshot reset value");
    reg_read(REG_STATUS, value);
    check(value[2] == 1'b1, $sformatf("STATUS %h does not show the core in reset", value));
    check(value[3] == 1'b0, $sformatf("STATUS %h shows a snapshot pending after reset", value));
    reg_write_refused(REG_COMMAND, COMMAND_APPLY, "apply while the core is in reset");
    reg_write_refused(REG_COMMAND, COMMAND_SNAPSHOT, "snapshot while the core is in reset");
    reg_write(REG_SPATIAL1, 32'h2B2A_2928);
    reg_expect(REG_SPATIAL1, 32'h2B2A_2928, "write while the core is in reset");
    reg_write(REG_SPATIAL1, 32'h4040_4040);

    // The core leaves reset and the fabric applies by itself while software
    // writes CAL back to back. The writes before the apply are made, those
    // that find it pending are refused, and those after it are made again.
    @(negedge clk);
    #(0.4 * clk_period);
    rst_n = 1'b1;
    pairs_received = 0;
    for (int word = 0; word < 40; word++)
      write_ids[word] = ahb_post(1, REG_CAL0 + 12'(4 * word), 32'h3C00_0000 | word, EXPECT_NOTHING, "write beside the automatic apply");
    for (int word = 0; word < 40; word++) begin
      ahb_collect(write_ids[word], error, value);
      refused[word] = error;
    end
    phase = 0;
    for (int word = 0; word < 40; word++) begin
      if (phase == 0 && refused[word])
        phase = 1;
      else if (phase == 1 && !refused[word])
        phase = 2;
      else if (phase == 2 && refused[word])
        fail($sformatf("CAL%0d refused after writes that the automatic apply let through", word));
      reg_expect(REG_CAL0 + 12'(4 * word), refused[word] ? 32'hFFFF_FFFF : 32'h3C00_0000 | word,
                 refused[word] ? "write refused beside the automatic apply" : "write made beside the automatic apply");
    end
    check(phase != 0, "no CAL write found the automatic apply pending");
    wait_status(STATUS_APPLY_PENDING | STATUS_APPLY_NEEDED | STATUS_CORE_RESET, 0, 100, "automatic apply");
    for (int word = 0; word < 40; word++)
      reg_write(REG_CAL0 + 12'(4 * word), 32'hFFFF_FFFF);
    repeat (20)
      @(negedge clk);
    check(ro_ready === 1'b1, "ro_ready low after the automatic apply");

    // access types
    reg_read_refused(REG_COMMAND, "COMMAND is write-only");
    foreach (read_only[i]) begin
      reg_read(read_only[i], value);
      reg_write_refused(read_only[i], ~value, "read-only register");
      if (read_only[i] != REG_STATUS)
        reg_expect(read_only[i], value, "read-only register after a refused write");
    end
    // unmapped writes, some onto aliases of CTRL, COMMAND and CAL4, have no effect
    foreach (unmapped[i]) begin
      reg_read_refused(unmapped[i], "unmapped address");
      reg_write_refused(unmapped[i], unmapped[i][3:0] == 4'hC ? 32'h3 : 32'h0, "unmapped address");
    end
    reg_expect(REG_CTRL, 32'h1, "after unmapped writes");
    reg_expect(REG_CAL0 + 12'h010, 32'hFFFF_FFFF, "after unmapped writes");
    reg_expect(REG_STATUS, 32'h0, "after unmapped writes");
    for (int size = 0; size < 2; size++) begin
      reg_read_refused(REG_CTRL, "non-word read", 3'(size));
      reg_read_refused(REG_CAL0, "non-word read", 3'(size));
      reg_write_refused(REG_CTRL, 32'h0, "non-word write", 3'(size));
      reg_write_refused(REG_SPATIAL0, 32'h0, "non-word write", 3'(size));
      reg_write_refused(REG_CAL0, 32'h0, "non-word write", 3'(size));
    end
    reg_write_refused(REG_COMMAND, COMMAND_APPLY, "non-word command", 3'd0);
    reg_expect(REG_CTRL, 32'h1, "after refused non-word writes");
    reg_expect(REG_SPATIAL0, 32'h4040_4040, "after refused non-word writes");
    reg_expect(REG_CAL0, 32'hFFFF_FFFF, "after refused non-word writes");
    reg_expect(REG_STATUS, 32'h0, "STATUS after a refused non-word apply");

    // read and write
    reg_write(REG_SPATIAL0, 32'h1122_3344);
    reg_write(REG_SPATIAL1, 32'h5566_7788);
    for (int word = 0; word < 48; word++)
      reg_write(REG_CAL0 + 12'(4 * word), 32'hA5C3_0F00 ^ (32'h0103_0507 * word));
    reg_expect(REG_SPATIAL0, 32'h1122_3344, "read back");
    reg_expect(REG_SPATIAL1, 32'h5566_7788, "read back");
    for (int word = 0; word < 48; word++)
      reg_expect(REG_CAL0 + 12'(4 * word), 32'hA5C3_0F00 ^ (32'h0103_0507 * word), "read back");
    reg_write(REG_CTRL, 32'h0);
    reg_expect(REG_CTRL, 32'h0, "read back");
    reg_write(REG_CTRL, 32'h1);
    reg_expect(REG_CTRL, 32'h1, "read back");

    // address phases held by another slave's wait states
    foreign_waits = 3;
    reg_write(REG_CAL0 + 12'h020, 32'h0BAD_F00D);
    foreign_waits = 2;
    reg_expect(REG_CAL0 + 12'h020, 32'h0BAD_F00D, "write behind another slave's wait states");
    reg_write(REG_CAL0 + 12'h020, 32'hA5C3_0F00 ^ (32'h0103_0507 * 8));

    // unnamed bits and an empty command
    reg_write(REG_CTRL, 32'hFFFF_FFFD);
    reg_expect(REG_CTRL, 32'h1, "CTRL after a write to its unnamed bits");
    reg_write(REG_COMMAND, 32'h0);
    reg_expect(REG_STATUS, 32'h0, "STATUS after a command with no bit set");

    // transfers to another slave leave every register as it was
    void'(ahb_post(1, REG_CTRL, 32'h0, EXPECT_OKAY, "write to another slave", 3'd2, 2'b10, 0));
    void'(ahb_post(1, REG_COMMAND, COMMAND_APPLY, EXPECT_OKAY, "command to another slave", 3'd2, 2'b10, 0));
    void'(ahb_post(1, REG_CAL0 + 12'h030, 32'h0, EXPECT_OKAY, "write to another slave", 3'd2, 2'b10, 0));
    ahb_wait(ahb_post(0, REG_COMMAND, 32'h0, EXPECT_OKAY, "read of another slave", 3'd2, 2'b10, 0));
    reg_expect(REG_CTRL, 32'h1, "after a write to another slave");
    reg_expect(REG_STATUS, 32'h0, "after a command to another slave");
    reg_expect(REG_CAL0 + 12'h030, 32'hA5C3_0F00 ^ (32'h0103_0507 * 12), "after a write to another slave");

    // an incrementing burst with a BUSY cycle, taken transfer by transfer
    void'(ahb_post(1, REG_CAL0 + 12'h024, 32'h1357_9BDF, EXPECT_OKAY, "burst", 3'd2, 2'b10));
    void'(ahb_post(1, REG_CAL0 + 12'h028, 32'h2468_ACE0, EXPECT_OKAY, "burst", 3'd2, 2'b11));
    void'(ahb_post(1, REG_CAL0 + 12'h02C, 32'h0, EXPECT_OKAY, "BUSY in a burst", 3'd2, 2'b01));
    void'(ahb_post(1, REG_CAL0 + 12'h02C, 32'hFEDC_BA98, EXPECT_OKAY, "burst", 3'd2, 2'b11));
    void'(ahb_post(0, REG_CAL0 + 12'h024, 32'h1357_9BDF, EXPECT_DATA, "burst read back", 3'd2, 2'b10));
    void'(ahb_post(0, REG_CAL0 + 12'h028, 32'h2468_ACE0, EXPECT_DATA, "burst read back", 3'd2, 2'b11));
    void'(ahb_post(0, REG_CAL0 + 12'h02C, 32'h0, EXPECT_OKAY, "BUSY in a burst", 3'd2, 2'b01));
    ahb_wait(ahb_post(0, REG_CAL0 + 12'h02C, 32'hFEDC_BA98, EXPECT_DATA, "burst read back", 3'd2, 2'b11));

    // an apply waits while a patch is inside a round
    patch_round(0, 10, 0, 5);
    patch_round(0, 11, 0, 5);
    patch_round(0, 12, 0, 2);
    void'(ahb_post(1, REG_COMMAND, COMMAND_APPLY, EXPECT_OKAY, "apply command"));
    ahb_collect(ahb_post(0, REG_STATUS, '0, EXPECT_OKAY), error, value);
    check(value[0] == 1'b1, $sformatf("STATUS %h right after the apply command shows none pending", value));
    repeat (60)
      @(negedge hclk);
    reg_read(REG_STATUS, value);
    check(value[0] == 1'b1, "apply completed while patch 0 was inside a round");
    check(ro_ready === 1'b1, "ro_ready fell while patch 0 was inside a round");
    reg_write_refused(REG_CTRL, 32'h0, "write while an apply is pending");
    reg_write_refused(REG_SPATIAL0, 32'h0, "write while an apply is pending");
    reg_write_refused(REG_SPATIAL1, 32'h0, "write while an apply is pending");
    reg_write_refused(REG_CAL0, 32'h0, "write while an apply is pending");
    reg_write_refused(REG_CAL0 + 12'd188, 32'h0, "write while an apply is pending");
    reg_write_refused(REG_COMMAND, COMMAND_APPLY, "apply while an apply is pending");
    reg_write_refused(REG_COMMAND, COMMAND_APPLY | COMMAND_SNAPSHOT, "apply and snapshot while an apply is pending");
    reg_read(REG_STATUS, value);
    check(value[3] == 1'b0, "a refused apply and snapshot command started the snapshot");
    take_snapshot();
    reg_read(REG_STATUS, value);
    check(value[0] == 1'b1, "apply no longer pending after a snapshot");
    reg_expect(REG_CTRL, 32'h1, "after refused writes");
    reg_expect(REG_SPATIAL0, 32'h1122_3344, "after refused writes");
    reg_expect(REG_SPATIAL1, 32'h5566_7788, "after refused writes");
    reg_expect(REG_CAL0, 32'hA5C3_0F00, "after refused writes");
    reg_expect(REG_CAL0 + 12'd188, 32'hA5C3_0F00 ^ (32'h0103_0507 * 47), "after refused writes");
    patch_round(0, 12, 3, 5);
    wait_status(STATUS_APPLY_PENDING, 0, 400, "apply after the round ended");
    patch_round(0, 13, 0, 5);

    // a second command right behind the first finds it pending
    void'(ahb_post(1, REG_COMMAND, COMMAND_APPLY, EXPECT_OKAY, "apply command"));
    ahb_wait(ahb_post(1, REG_COMMAND, COMMAND_APPLY, EXPECT_ERROR, "second apply right after the first"));
    wait_status(STATUS_APPLY_PENDING, 0, 400, "apply");
    void'(ahb_post(1, REG_COMMAND, COMMAND_SNAPSHOT, EXPECT_OKAY, "snapshot command"));
    ahb_wait(ahb_post(1, REG_COMMAND, COMMAND_SNAPSHOT, EXPECT_ERROR, "second snapshot right after the first"));
    wait_status(STATUS_SNAPSHOT_PENDING, 0, 400, "snapshot");
    reg_expect(REG_SNAP_ROUNDS, 32'd4, "two whole rounds of one patch");
    reg_expect(REG_SNAP_ERRORS, 32'h0, "snapshot after whole rounds");
    reg_expect(REG_SNAP_STATE, 32'h2, "snapshot state with enable applied");
    reg_expect(REG_SNAP_PAIRS, 32'h0, "snapshot with no defects");

    // a pending snapshot leaves the previous one readable
    patch_round(0, 14, 0, 5);
    void'(ahb_post(1, REG_COMMAND, COMMAND_SNAPSHOT, EXPECT_OKAY, "snapshot command"));
    ahb_wait(ahb_post(0, REG_SNAP_ROUNDS, 32'd4, EXPECT_DATA, "read during a snapshot, the previous one"));
    wait_status(STATUS_SNAPSHOT_PENDING, 0, 400, "snapshot");
    reg_expect(REG_SNAP_ROUNDS, 32'd6, "three whole rounds of one patch");

    // apply and snapshot in one command
    void'(ahb_post(1, REG_COMMAND, COMMAND_APPLY | COMMAND_SNAPSHOT, EXPECT_OKAY, "apply and snapshot in one command"));
    ahb_collect(ahb_post(0, REG_STATUS, '0, EXPECT_OKAY), error, value);
    check(value[0] && value[3], $sformatf("STATUS %h after apply and snapshot in one command", value));
    wait_status(STATUS_APPLY_PENDING | STATUS_SNAPSHOT_PENDING, 0, 400, "apply and snapshot");
    void'(ahb_post(1, REG_COMMAND, COMMAND_SNAPSHOT, EXPECT_OKAY, "snapshot command"));
    ahb_wait(ahb_post(1, REG_COMMAND, COMMAND_APPLY | COMMAND_SNAPSHOT, EXPECT_ERROR,
                      "apply and snapshot in one command while a snapshot is pending"));
    reg_read(REG_STATUS, value);
    check(value[0] == 1'b0, "a refused apply and snapshot command started the apply");
    wait_status(STATUS_SNAPSHOT_PENDING, 0, 400, "snapshot");

    // A round whose Z beats never come, followed at once by the next round,
    // holds the input for one cycle so that the X ring can write word 3.
    // Round 18 follows a whole round and takes no gap.
    @(negedge clk);
    stalls = 0;
    streaming = 1;
    fork
      begin
        for (int beat = 0; beat < 3; beat++)
          patch_beat(0, 15, beat, 0);
        for (int round = 16; round <= 18; round++)
          for (int beat = 0; beat < 6; beat++)
            patch_beat(0, round, beat, round == 18 && beat == 5);
        streaming = 0;
      end
      while (streaming) begin
        @(negedge clk);
        if (ro_valid && !ro_ready)
          stalls++;
      end
    join
    check(stalls == 1, $sformatf("ro_ready low for %0d cycles after a round without its Z beats, expected 1", stalls));
    take_snapshot();
    reg_expect(REG_SNAP_ROUNDS, 32'd13, "rounds after one without its Z beats");
    reg_expect(REG_SNAP_ERRORS, 32'h0001_0000, "one incomplete round");

    // enable reaches the core through an apply
    reg_write(REG_CTRL, 32'h0);
    check(ro_ready === 1'b1, "ro_ready fell on a CTRL write without apply");
    apply_registers();
    repeat (8)
      @(negedge clk);
    check(ro_ready === 1'b0, "ro_ready high with enable 0 in the shadow");
    read_snapshot(REG_SNAP_STATE, state);
    check(state[1] == 1'b0, "SNAP_STATE shows enable after enable 0 was applied");
    reg_write(REG_CTRL, 32'h1);
    apply_registers();
    repeat (8)
      @(negedge clk);
    check(ro_ready === 1'b1, "ro_ready low with enable 1 in the shadow");

    // flush clears in CTRL when its apply is acknowledged
    reg_write(REG_CTRL, 32'h3);
    reg_expect(REG_CTRL, 32'h3, "CTRL with flush before its apply");
    apply_registers();
    reg_expect(REG_CTRL, 32'h1, "CTRL after the apply that carried flush");
    polls = 0;
    do begin
      read_snapshot(REG_SNAP_STATE, state);
      polls++;
    end while (state[0] && polls < 200 && !finished);
    check(state[0] == 1'b0, "flush busy never fell");

    // snapshot registers clear with the core reset
    read_snapshot(REG_SNAP_ROUNDS, value);
    check(value != 0, "SNAP_ROUNDS is 0 before the core reset");
    @(negedge clk);
    #(0.5 * clk_period);
    rst_n = 1'b0;
    repeat (10)
      @(negedge hclk);
    reg_read(REG_STATUS, value);
    check(value[2] == 1'b1, $sformatf("STATUS %h does not show the core in reset", value));
    reg_write_refused(REG_COMMAND, COMMAND_SNAPSHOT, "snapshot while the core is in reset");
    reg_expect(REG_SNAP_ROUNDS, 32'h0, "snapshot register during core reset");
    reg_expect(REG_CTRL, 32'h1, "fabric register during core reset");
    reg_expect(REG_SPATIAL0, 32'h1122_3344, "fabric register during core reset");
    #(0.3 * clk_period);
    rst_n = 1'b1;
    pairs_received = 0;
    watch_apply("second core reset release");
  endtask

  // TAP and MBIST without traffic
  task automatic mbist_check_pass(string when);
    logic [9:0] status;

    mbist_wait_done(status);
    check(status[1] == 1'b0 && status[9:2] == 8'h00,
          $sformatf("MBIST %s: status %b, expected a pass on every SRAM", when, status));
  endtask

  bit ready_held_low = 0;

  always @(negedge clk)
    if (ready_held_low && rst_n && ro_ready !== 1'b0)
      fail("ro_ready high during MBIST");

  task automatic mbist_leave_and_resume(string when, bit write_run = 1);
    logic [31:0] value;
    int          waited = 0;

    ready_held_low = 0;
    if (write_run)
      mbist_run(0);
    while (ro_ready !== 1'b1 && waited < 2000) begin
      @(negedge clk);
      waited++;
    end
    check(ro_ready === 1'b1, $sformatf("ro_ready stays low after MBIST exit %s", when));
    reg_read(REG_STATUS, value);
    check(value[1:0] == 2'b00, $sformatf("STATUS %h after MBIST exit: no apply is needed", value));
    read_snapshot(REG_SNAP_STATE, value);
    check(value[2] == 1'b0, "SNAP_STATE shows MBIST active after exit");
    check(value[1] == 1'b1, "SNAP_STATE lost enable in the shadow over MBIST");
  endtask

  // the test takes over 5,000 cycles, so done reads 0 in the first status after the start
  task automatic mbist_enter(string when);
    logic [9:0] status;
    int         waited = 0;

    mbist_run(1);
    while (ro_ready !== 1'b0 && waited < 200) begin
      @(negedge clk);
      waited++;
    end
    check(ro_ready === 1'b0, $sformatf("ro_ready still high after MBIST start %s", when));
    mbist_status(status);
    check(status[0] == 1'b0, $sformatf("MBIST status %b right after the start %s still shows done", status, when));
  endtask

  task automatic run_jtag_mbist();
    logic [9:0]  status;
    logic [9:0]  kept;
    logic [31:0] value;
    logic [7:0]  fault_sets [2] = '{8'b0110_1001, 8'b1001_0110};
    logic [63:0] value64;

    watchdog_ns = 150000.0;
    reset_all();
    check_sram_models();

    // IDCODE after trst_n, then by instruction and after a tms reset
    jtag_check_idcode("after trst_n");
    jtag_load(IR_IDCODE);
    jtag_check_idcode("with IDCODE loaded");
    jtag_check_bypass(IR_BYPASS);
    jtag_check_bypass(4'b0000);
    jtag_check_bypass(4'b0110);
    jtag_check_bypass(4'b1010);
    jtag_load(IR_BYPASS);
    jtag_reset_by_tms();
    jtag_check_idcode("after five cycles with tms high");

    // scans that pause halfway, and scans that shift nothing
    jtag_load(IR_BYPASS);
    jtag_scan_paused(1, 4, 2, {60'b0, IR_IDCODE}, value64);
    check(value64[3:0] == 4'b0001, $sformatf("JTAG: instruction register captured %b across a pause, expected 0001", value64[3:0]));
    jtag_scan_paused(0, 32, 13, '0, value64);
    check(value64[31:0] == IDCODE_VALUE, $sformatf("JTAG: IDCODE shifted out %h across a pause, expected %h", value64[31:0], IDCODE_VALUE));
    jtag_load(IR_BYPASS);
    jtag_scan_empty(1);
    jtag_scan_empty(0);
    jtag_check_idcode("after an instruction scan that shifted nothing");

    // MBIST passing on all SRAMs
    mbist_status(status);
    check(status[0] == 1'b0, $sformatf("MBIST status %b shows done before any run", status));
    mbist_enter("without traffic");
    read_snapshot(REG_SNAP_STATE, value);
    check(value[2] == 1'b1, "SNAP_STATE does not show MBIST active");
    mbist_check_pass("on good SRAMs");
    ready_held_low = 1;
    repeat (20)
      @(negedge clk);
    mbist_leave_and_resume("without traffic");

    // run = 0 written while the test runs lets it finish, then leaves
    mbist_enter("for an early run = 0");
    mbist_run(0);
    mbist_check_pass("after an early run = 0");
    mbist_leave_and_resume("after an early run = 0", 0);

    // stuck cells in two complementary sets of SRAMs, so that every fail flag is seen set and clear
    foreach (fault_sets[set]) begin
      fakeram_fault_pkg::fault_mask = fault_sets[set];
      mbist_enter("with faulty SRAMs");
      mbist_wait_done(status);
      check(status[1] == 1'b1, $sformatf("MBIST status %b: SRAMs %b have stuck cells but no fail", status, fault_sets[set]));
      check(status[9:2] == fault_sets[set],
            $sformatf("MBIST status %b: fail flags %b, expected %b", status, status[9:2], fault_sets[set]));
      fakeram_fault_pkg::fault_mask = '0;
      mbist_leave_and_resume("after a failing run");
      mbist_status(kept);
      check(kept == status, $sformatf("MBIST status %b after leaving, expected %b kept", kept, status));
    end
  endtask

  // MBIST over live traffic, then the case again from its start
  task automatic run_mbist_traffic();
    string       names [$];
    bit          loaded;
    logic [31:0] value;
    int          line_at_done;
    int          start_line;

    watchdog_ns = 150000.0;
    case_list("random_1", names);
    start_case(names[0], loaded);
    if (!loaded)
      return;
    check_sram_models();
    start_line = case_beat_count * 2 / 5;
    fork
      replay(-1);
      begin
        while (beat_pointer < start_line && !finished)
          @(negedge clk);
        mbist_enter("over traffic");
        mbist_check_pass("over traffic");
        ready_held_low = 1;
        line_at_done = beat_pointer;
        repeat (40)
          @(negedge clk);
        check(beat_pointer == line_at_done, "beats taken during MBIST");
        stream_abort = 1;
      end
    join
    stream_abort = 0;
    check(beat_pointer < case_beat_count, "the case ended before MBIST stopped it");
    mbist_leave_and_resume("over traffic");

    // counters are kept, and the tiles start empty
    repeat (600)
      @(negedge clk);
    take_snapshot();
    reg_read(REG_SNAP_ROUNDS, rounds_base);
    reg_read(REG_SNAP_ERRORS, value);
    sequence_base = value[15:0];
    incomplete_base = value[31:16];
    reg_read(REG_SNAP_OVERRUN, overrun_base);
    reg_read(REG_SNAP_PAIRS, pairs_base);
    check(pairs_base == pairs_received, $sformatf("SNAP_PAIRS %0d, but %0d pairs left on pr_*", pairs_base, pairs_received));
    pairs_received = 0;
    expect_case_pairs();
    beat_pointer = 0;
    while (beat_pointer < case_beat_count && case_beats[beat_pointer][79])
      beat_pointer++;
    replay(-1);
    finish_case();
  endtask

  // core reset alone
  task automatic check_ready_held(int cycles, string what);
    repeat (cycles) begin
      @(negedge clk);
      check(ro_ready === 1'b0, $sformatf("ro_ready high %s", what));
    end
  endtask

  task automatic run_reset_core();
    string       names [$];
    bit          loaded;
    logic [31:0] value;
    int          stop_line;
    int          seen = 0;

    watchdog_ns = 150000.0;
    case_list("random_2", names);
    start_case(names[0], loaded);
    if (!loaded)
      return;

    // long pulse after beat 2 of patch 1, with a pair waiting on pr_*
    stop_line = mid_round_line(1, case_beat_count / 2, 3);
    check(stop_line > 60, "reset_core: the case has no mid-round point for patch 1");
    replay(stop_line - 60);
    pr_ready_mode = 2;
    replay(stop_line);
    check(pr_valid === 1'b1, "reset_core: no pair waits on pr_* at the reset");
    @(negedge clk);
    #(0.35 * clk_period);
    rst_n = 1'b0;
    pairs_received = 0;
    scoring = 0;
    for (int i = 0; i < 8; i++) begin
      reg_read(REG_STATUS, value);
      seen += value[2];
    end
    check(seen > 0, "STATUS never showed the core in reset");
    reg_write_refused(REG_COMMAND, COMMAND_APPLY, "apply while the core is in reset");
    reg_write_refused(REG_COMMAND, COMMAND_SNAPSHOT, "snapshot while the core is in reset");
    pr_ready_mode = 0;

    // a beat offered from the first cycle after release
    expect_case_pairs();
    beat_pointer = 0;
    fork
      replay(-1);
      watch_apply("release after a long core reset");
      begin
        // test_mode hands the reset to rst_n, so the core leaves reset with it
        test_mode = 1'b1;
        #(0.45 * clk_period);
        rst_n = 1'b1;
        check_ready_held(2, "in the first cycles after the core reset release");
        repeat (20)
          @(negedge clk);
        test_mode = 1'b0;
        while (beat_pointer < case_beat_count / 3 && !finished)
          @(negedge clk);

        // one-cycle pulse in mid-traffic
        stream_abort = 1;
        #(0.35 * clk_period);
        rst_n = 1'b0;
        pairs_received = 0;
        scoring = 0;
        #(clk_period);
        rst_n = 1'b1;
      end
    join
    stream_abort = 0;

    // the case again from its start
    expect_case_pairs();
    beat_pointer = 0;
    fork
      replay(-1);
      watch_apply("release after a one-cycle core reset");
      check_ready_held(2, "in the first cycles after a one-cycle core reset");
    join
    finish_case();
  endtask

  // fabric reset and TAP reset alone
  task automatic restore_block_zero();
    int line = 0;

    while (line < case_reg_count && case_regs[line][43:32] != 12'hFFF) begin
      reg_write(case_regs[line][43:32], case_regs[line][31:0]);
      line++;
    end
  endtask

  task automatic check_fabric_cleared(string when);
    reg_expect(REG_CTRL, 32'h1, when);
    reg_expect(REG_SPATIAL1, 32'h4040_4040, when);
    for (int word = 0; word < 48; word++)
      reg_expect(REG_CAL0 + 12'(4 * word), 32'hFFFF_FFFF, when);
    reg_expect(REG_STATUS, 32'h0, when);
  endtask

  // Transfers queued to go out from the edge that releases hresetn: a read of
  // a weight or control register first, which returns its reset value, then a
  // write and a read back.
  task automatic fabric_reset_with_access(int cycles, logic [31:0] pattern, string when, logic [11:0] read_first);
    int          read;
    logic [31:0] reset_value;

    fabric_reset_assert();
    repeat (cycles)
      @(negedge hclk);
    case (read_first)
      REG_CTRL:     reset_value = 32'h1;
      REG_SPATIAL0: reset_value = 32'h4040_4040;
      REG_SPATIAL1: reset_value = 32'h4040_4040;
      default:      reset_value = 32'hFFFF_FFFF;
    endcase
    void'(ahb_post(0, read_first, reset_value, EXPECT_DATA, {"first read after hresetn ", when}));
    void'(ahb_post(1, REG_SPATIAL0, pattern, EXPECT_OKAY, {"write after hresetn ", when}));
    read = ahb_post(0, REG_SPATIAL0, pattern, EXPECT_DATA, {"read back after hresetn ", when});
    fabric_reset_release();
    ahb_wait(read);
  endtask

  task automatic run_reset_fabric_tap();
    string       names [$];
    bit          loaded;
    logic [31:0] value;
    logic [9:0]  status;
    int          stop_line;

    watchdog_ns = 150000.0;
    case_list("random_1", names);
    start_case(names[0], loaded);
    if (!loaded)
      return;

    // long hresetn in mid-traffic
    stop_line = case_beat_count / 3;
    fork
      replay(stop_line);
      begin
        while (beat_pointer < case_beat_count / 6 && !finished)
          @(negedge clk);
        fabric_reset_with_access(12, 32'h5A6B_7C8D, "in mid-traffic", REG_CTRL);
        check_fabric_cleared("after hresetn in mid-traffic");
        restore_block_zero();
      end
    join

    // trst_n in mid-traffic
    stop_line = mid_round_line(2, case_beat_count / 2, 3);
    check(stop_line > 0, "reset_fabric_tap: the case has no mid-round point for patch 2");
    fork
      replay(stop_line);
      begin
        jtag_load(IR_BYPASS);
        #(7.3);
        trst_n = 1'b0;
        #(60.0);
        trst_n = 1'b1;
        jtag_in_idle = 0;
        jtag_check_idcode("after trst_n in mid-traffic");
      end
    join

    // hresetn while an apply waits for patch 2 to finish its round
    for (int word = 0; word < 48; word++)
      reg_write(REG_CAL0 + 12'(4 * word), 32'h0);
    reg_write(REG_SPATIAL0, 32'h0101_0101);
    reg_write(REG_SPATIAL1, 32'h0101_0101);
    reg_write(REG_COMMAND, COMMAND_APPLY);
    repeat (40)
      @(negedge hclk);
    reg_read(REG_STATUS, value);
    check(value[0] == 1'b1, "apply completed while patch 2 was inside a round");
    fabric_reset_with_access(1, 32'h3C3C_2D2D, "during a pending apply", REG_SPATIAL1);
    reg_read(REG_STATUS, value);
    check(value[0] == 1'b0, $sformatf("STATUS %h after hresetn still shows the apply pending", value));
    check_fabric_cleared("after hresetn during a pending apply");
    restore_block_zero();
    fabric_reset_with_access(1, 32'h7E7E_8181, "of one cycle", REG_CAL0);
    check_fabric_cleared("after hresetn of one cycle");
    restore_block_zero();

    // flush set but not applied, so that the first read after a short reset must show the clear
    reg_write(REG_CTRL, 32'h3);
    fabric_reset_with_access(1, 32'h6F6F_9090, "of one cycle with flush set", REG_CTRL);
    check_fabric_cleared("after hresetn of one cycle with flush set");
    restore_block_zero();
    replay(-1);
    finish_case();

    // trst_n while MBIST runs
    mbist_enter("before trst_n");
    jtag_idle(4);
    #(13.0);
    trst_n = 1'b0;
    #(45.0);
    trst_n = 1'b1;
    jtag_in_idle = 0;
    jtag_check_idcode("after trst_n during MBIST");
    mbist_check_pass("across trst_n");
    mbist_leave_and_resume("after trst_n cleared run", 0);
  endtask
