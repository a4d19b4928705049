  // register steps
  task automatic wait_status(logic [31:0] mask, logic [31:0] value, int limit, string what);
    logic [31:0] status;
    int          polls = 0;

    do begin
      reg_read(REG_STATUS, status);
      polls++;
    end while ((status & mask) != value && polls < limit && !finished);
    if ((status & mask) != value)
      fail($sformatf("%s: STATUS still %h after %0d reads", what, status, polls));
  endtask

  task automatic apply_registers();
    reg_write(REG_COMMAND, COMMAND_APPLY);
    wait_status(STATUS_APPLY_PENDING, 0, 4000, "apply");
  endtask

  task automatic take_snapshot();
    reg_write(REG_COMMAND, COMMAND_SNAPSHOT);
    wait_status(STATUS_SNAPSHOT_PENDING, 0, 1000, "snapshot");
  endtask

  task automatic read_snapshot(logic [11:0] address, output logic [31:0] data);
    take_snapshot();
    reg_read(address, data);
  endtask

  // the fabric's own apply after a core reset, then ro_ready
  task automatic wait_core_started();
    int waited = 0;

    wait_status(STATUS_APPLY_PENDING | STATUS_APPLY_NEEDED | STATUS_CORE_RESET, 0, 1000,
                "automatic apply after core reset");
    @(negedge clk);
    while (!ro_ready && waited < 200) begin
      @(negedge clk);
      waited++;
    end
    check(ro_ready === 1'b1, "ro_ready stays low after the automatic apply");
  endtask

  // all three resets together, as every run begins
  task automatic reset_all();
    scoring = 0;
    core_checks = 0;
    fabric_checks = 0;
    stream_abort = 0;
    ro_valid = 1'b0;
    pr_ready_mode = 0;
    rst_n = 1'b0;
    trst_n = 1'b0;
    tms = 1'b1;
    fabric_reset_assert();
    repeat (4)
      @(negedge hclk);
    core_checks = 1;
    repeat (16)
      @(negedge hclk);
    trst_n = 1'b1;
    jtag_in_idle = 0;
    fabric_reset_release();
    fabric_checks = 1;
    @(negedge clk);
    #(0.3 * clk_period);
    rst_n = 1'b1;
    pairs_received = 0;
    wait_core_started();
  endtask

  // case replay
  int  regs_pointer = 0;
  int  beat_pointer = 0;

  task automatic write_register_block();
    while (regs_pointer < case_reg_count && case_regs[regs_pointer][43:32] != 12'hFFF) begin
      reg_write(case_regs[regs_pointer][43:32], case_regs[regs_pointer][31:0]);
      regs_pointer++;
    end
    if (regs_pointer >= case_reg_count)
      fail($sformatf("case %s: register block without its end line", case_name));
    regs_pointer++;
    apply_registers();
  endtask

  task automatic flush_window();
    logic [31:0] control;
    logic [31:0] state;
    int          polls = 0;

    // a live flush still busy ends first, so that this flush does not merge with it
    do begin
      read_snapshot(REG_SNAP_STATE, state);
      polls++;
    end while (state[0] && polls < 3000 && !finished);
    check(state[0] == 1'b0, "flush busy never fell before the next flush");
    polls = 0;
    reg_read(REG_CTRL, control);
    reg_write(REG_CTRL, control | 32'h2);
    apply_registers();
    reg_read(REG_CTRL, control);
    check(control[1] == 1'b0, "CTRL.flush still set after its apply was acknowledged");
    do begin
      read_snapshot(REG_SNAP_STATE, state);
      polls++;
    end while (state[0] && polls < 3000 && !finished);
    check(state[0] == 1'b0, "flush busy never fell");
  endtask

  // A flush that meets input: the bench applies it and goes on offering beats
  // as soon as the input is held for the copy, so the next rounds wait at the
  // input and are stored while the flush runs.
  task automatic flush_live();
    logic [31:0] control;
    int          waited = 0;

    check(ro_ready === 1'b1, "ro_ready low before a live flush, so its hold cannot be seen");
    reg_read(REG_CTRL, control);
    reg_write(REG_CTRL, control | 32'h2);
    reg_write(REG_COMMAND, COMMAND_APPLY);
    while (ro_ready === 1'b1 && waited < 400) begin
      @(negedge clk);
      waited++;
    end
    check(ro_ready === 1'b0, "ro_ready never fell for the copy of a live flush");
  endtask

  // replays beats up to stop_at (exclusive) or the end of the case
  task automatic replay_lines(int stop_at);
    logic [79:0] line;
    bit          accepted;
    longint      cycle;
    int          gap;

    @(negedge clk);
    while (beat_pointer < case_beat_count && beat_pointer != stop_at && !stream_abort && !finished) begin
      line = case_beats[beat_pointer];
      if (line[79]) begin
        ro_valid = 1'b0;
        case (line[7:0])
          8'd1: flush_window();
          8'd2: write_register_block();
          8'd3: flush_live();
          default: fail($sformatf("case %s: unknown command %0d", case_name, line[7:0]));
        endcase
        beat_pointer++;
        @(negedge clk);
        continue;
      end
      gap = line[78:74];
      if (random_gaps && $urandom_range(0, 3) == 0)
        gap += $urandom_range(1, 4);
      if (gap > 0)
        stream_gap(gap);
      send_beat(line, accepted, cycle);
      if (!accepted)
        break;
      beat_accept_cycle[beat_pointer] = cycle;
      beat_pointer++;
    end
    ro_valid = 1'b0;
  endtask

  // One process replays and the runs hand it their requests.
  int replay_stop = -1;
  int replay_requests = 0;
  int replays_done = 0;

  initial forever begin
    wait (replay_requests != replays_done);
    replay_lines(replay_stop);
    replays_done++;
  end

  task automatic replay(int stop_at);
    replay_stop = stop_at;
    replay_requests++;
    wait (replays_done == replay_requests);
  endtask

  task automatic check_counters(logic [31:0] rounds_before, logic [31:0] sequence_before,
                                logic [31:0] incomplete_before, logic [31:0] overrun_before,
                                logic [31:0] pairs_before);
    logic [31:0] value;

    take_snapshot();
    reg_read(REG_SNAP_ROUNDS, value);
    if (case_expected_rounds != '1)
      check(value == rounds_before + case_expected_rounds,
            $sformatf("SNAP_ROUNDS %0d, expected %0d", value, rounds_before + case_expected_rounds));
    reg_read(REG_SNAP_ERRORS, value);
    if (case_expected_sequence != '1)
      check(value[15:0] == 16'(sequence_before + case_expected_sequence),
            $sformatf("sequence errors %0d, expected %0d", value[15:0], sequence_before + case_expected_sequence));
    if (case_expected_incomplete != '1)
      check(value[31:16] == 16'(incomplete_before + case_expected_incomplete),
            $sformatf("incomplete rounds %0d, expected %0d", value[31:16], incomplete_before + case_expected_incomplete));
    reg_read(REG_SNAP_OVERRUN, value);
    if (case_expected_overrun != '1)
      check(value[15:0] == 16'(overrun_before + case_expected_overrun),
            $sformatf("overrun rounds %0d, expected %0d", value[15:0], overrun_before + case_expected_overrun));
    reg_read(REG_SNAP_PAIRS, value);
    check(value == pairs_before + pairs_received,
          $sformatf("SNAP_PAIRS %0d, but %0d pairs left on pr_*", value, pairs_before + pairs_received));

    // a case without contention fixes the latency and each tile's longest round
    if (case_expected_latency != '1) begin
      reg_read(REG_SNAP_LATENCY, value);
      check(value == case_expected_latency,
            $sformatf("SNAP_LATENCY %0d, expected %0d", value, case_expected_latency));
    end
    for (int word = 0; word < 4; word++) begin
      if (case_expected_round_cycles[word] == '1)
        continue;
      reg_read(REG_SNAP_ROUND_CYCLES0 + 12'(4 * word), value);
      check(value == case_expected_round_cycles[word],
            $sformatf("SNAP_ROUND_CYCLES%0d: tiles %0d and %0d took %0d and %0d cycles at most, expected %0d and %0d",
                      word, 2 * word, 2 * word + 1, value[15:0], value[31:16],
                      case_expected_round_cycles[word][15:0], case_expected_round_cycles[word][31:16]));
    end
  endtask

  // One process starts and finishes cases for the runs. Counters are
  // checked against the case plus the bases, which a run may set.
  localparam int STEP_START = 0;
  localparam int STEP_FINISH = 1;

  int          step_requests = 0;
  int          steps_done = 0;
  int          step_kind = STEP_START;
  string       step_case = "";
  bit          step_loaded = 0;
  logic [31:0] rounds_base = 0;
  logic [31:0] sequence_base = 0;
  logic [31:0] incomplete_base = 0;
  logic [31:0] overrun_base = 0;
  logic [31:0] pairs_base = 0;

  initial forever begin
    wait (step_requests != steps_done);
    if (step_kind == STEP_START) begin
      step_loaded = load_case(step_case);
      if (step_loaded) begin
        reset_all();
        regs_pointer = 0;
        beat_pointer = 0;
        write_register_block();
        expect_case_pairs();
        rounds_base = 0;
        sequence_base = 0;
        incomplete_base = 0;
        overrun_base = 0;
        pairs_base = 0;
      end
    end else begin
      if (case_flush_at_end)
        flush_window();
      wait_case_pairs(30000);
      check_defects_paired();
      check_counters(rounds_base, sequence_base, incomplete_base, overrun_base, pairs_base);
      scoring = 0;
      note($sformatf("BENCH case %s done: %0d pairs compared%s", case_name, pairs_received,
                     defects_tracked ? $sformatf(", %0d defects each paired once", case_defect_total) : ""));
    end
    steps_done++;
  end

  task automatic start_case(string name, output bit loaded);
    step_kind = STEP_START;
    step_case = name;
    step_requests++;
    wait (steps_done == step_requests);
    loaded = step_loaded;
  endtask

  task automatic finish_case();
    step_kind = STEP_FINISH;
    step_requests++;
    wait (steps_done == step_requests);
  endtask

  task automatic run_case(string name);
    bit loaded;

    start_case(name, loaded);
    if (!loaded)
      return;
    replay(-1);
    finish_case();
  endtask

  // case lists: +cases=a,b,c replaces a run's own list
  function automatic void split_names(string text, ref string names [$]);
    int start = 0;

    names.delete();
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text[i] == ",") begin
        if (i > start)
          names.push_back(text.substr(start, i - 1));
        start = i + 1;
      end
    end
  endfunction

  function automatic void case_list(string defaults, ref string names [$]);
    string text;

    if (!$value$plusargs("cases=%s", text))
      text = defaults;
    split_names(text, names);
  endfunction

  // the model's random cases, by number
  function automatic void numbered_cases(string prefix, ref string names [$]);
    string text;

    if ($value$plusargs("cases=%s", text)) begin
      split_names(text, names);
      return;
    end
    names.delete();
    for (int n = 0; n < 100; n++) begin
      string name = $sformatf("%s%0d", prefix, n);

      if (file_exists({case_root, "/", name, "/meta.hex"}))
        names.push_back(name);
    end
  endfunction

  // the SRAM models found their instance numbers
  function automatic void check_sram_models();
    if (fakeram_fault_pkg::instance_count != 8)
      fail($sformatf("%0d SRAM models in the design, expected 8", fakeram_fault_pkg::instance_count));
    for (int i = 0; i < 8; i++)
      if (fakeram_fault_pkg::instances_at[i] != 1)
        fail($sformatf("%0d SRAM models took number %0d", fakeram_fault_pkg::instances_at[i], i));
  endfunction

  // first line from a given one with a beat of the patch at the given place in its round
  function automatic int mid_round_line(int patch, int from, int place);
    for (int index = from; index < case_beat_count; index++)
      if (!case_beats[index][79] && case_beats[index][73:72] == patch && beat_place[index] == place)
        return index;
    return -1;
  endfunction
