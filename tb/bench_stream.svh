  // core outputs are judged only once a reset has acted
  bit     core_checks = 0;
  longint core_cycle = 0;

  always @(negedge clk)
    core_cycle++;

  // readout driver
  // Beats change on the falling edge of clk. ro_ready is read there, half a
  // cycle before the edge that takes the beat, and the take is confirmed at
  // that edge unless rst_n has fallen in between.
  bit     stream_abort = 0;
  bit     random_gaps = 0;
  longint beat_accept_cycle [0:BEAT_LIMIT-1];

  task automatic send_beat(logic [79:0] line, output bit accepted, output longint cycle);
    bit ready_now;

    accepted = 0;
    cycle = 0;
    ro_data = line[63:0];
    ro_round = line[71:64];
    ro_patch = line[73:72];
    ro_valid = 1'b1;
    while (!stream_abort && !finished) begin
      ready_now = ro_ready;
      @(posedge clk);
      cycle = core_cycle;
      accepted = ready_now && rst_n;
      @(negedge clk);
      if (accepted)
        return;
    end
    ro_valid = 1'b0;
  endtask

  task automatic stream_gap(int cycles);
    ro_valid = 1'b0;
    repeat (cycles)
      @(negedge clk);
  endtask

  // outputs held low by the asynchronously asserted core reset
  always @(negedge rst_n) begin
    #0.01;
    if (core_checks) begin
      check(ro_ready === 1'b0, "ro_ready still high just after rst_n fell");
      check(pr_valid === 1'b0, "pr_valid still high just after rst_n fell");
    end
  end

  // ro_ready and pr_valid come from flops, so the inputs that change on the
  // falling edge cannot move them before the next rising edge
  always @(negedge clk) begin
    logic ready_before;
    logic valid_before;

    ready_before = ro_ready;
    valid_before = pr_valid;
    #(0.2 * clk_period);
    if (core_checks && rst_n) begin
      check(ro_ready === ready_before, "ro_ready changed between clock edges, with the readout inputs");
      check(pr_valid === valid_before, "pr_valid changed between clock edges, with pr_ready");
    end
  end

  always @(negedge clk) begin
    if (core_checks && !rst_n) begin
      check(ro_ready === 1'b0, "ro_ready high while rst_n is low");
      check(pr_valid === 1'b0, "pr_valid high while rst_n is low");
    end
  end

  // pair monitor and scoreboard
  logic [31:0] expected_pairs [8][$];
  int          tile_received [8];
  bit          scoring = 0;
  int          pairs_received = 0;
  int          defect_balance [int];
  bit          defects_tracked = 0;

  // pairs judged only by the defects that they pair, where the order is not known
  bit          pairs_by_defect = 0;

  // 0 ready, 1 random with long stalls, 2 held low
  int          pr_ready_mode = 0;
  int          pr_stall_left = 0;
  bit          pair_offered = 0;
  logic [31:0] pair_offered_data;
  bit          pair_waiting = 0;
  logic [31:0] pair_waiting_data;
  bit          core_reset_seen = 0;

  always @(negedge rst_n)
    core_reset_seen = 1;

  function automatic void check_pair_fields(logic [31:0] word);
    bit boundary = word[0];
    int round_a = word[28:23];
    int ancilla_a = word[22:18];
    int round_b = word[17:12];
    int ancilla_b = word[11:7];

    if (word[6:4] != 0 || ancilla_a > 23 || boundary != (ancilla_b == 31)
        || (!boundary && ancilla_b > 23)
        || word[3] != (round_b != round_a)
        || (!boundary && round_a == round_b && ancilla_a == ancilla_b))
      fail($sformatf("pair %h has fields that the pair word does not allow", word));
  endfunction

  function automatic void count_defect(int tile, int round, int ancilla);
    int key = defect_key(tile, round, ancilla);

    if (defect_balance.exists(key))
      defect_balance[key]--;
    else
      defect_balance[key] = -1;
  endfunction

  function automatic void take_pair(logic [31:0] word);
    int          tile = word[31:29];
    logic [31:0] expected;

    pairs_received++;
    if (!core_checks)
      return;
    check_pair_fields(word);
    if (!scoring) begin
      fail($sformatf("pair %h with no case running", word));
      return;
    end
    if (pairs_by_defect) begin
      if (!defects_tracked)
        fail($sformatf("pair %h with neither a list nor defects to check it against", word));
    end else if (expected_pairs[tile].size() == 0) begin
      fail($sformatf("tile %0d: extra pair %h after its %0d expected ones", tile, word, tile_received[tile]));
    end else begin
      expected = expected_pairs[tile].pop_front();
      if (word !== expected)
        fail($sformatf("tile %0d pair %0d: got %h, expected %h", tile, tile_received[tile], word, expected));
    end
    tile_received[tile]++;
    if (defects_tracked) begin
      count_defect(tile, word[28:23], word[22:18]);
      if (!word[0])
        count_defect(tile, word[17:12], word[11:7]);
    end
  endfunction

  always @(negedge clk) begin
    case (pr_ready_mode)
      0: pr_ready = 1'b1;
      1: begin
        if (pr_stall_left > 0) begin
          pr_stall_left--;
          pr_ready = 1'b0;
        end else if ($urandom_range(0, 299) == 0) begin
          pr_stall_left = $urandom_range(20, 150);
          pr_ready = 1'b0;
        end else begin
          pr_ready = ($urandom_range(0, 9) < 6);
        end
      end
      default: pr_ready = 1'b0;
    endcase

    // a pair that was not taken stays on the port unchanged
    if (core_checks && pair_waiting && rst_n && !core_reset_seen)
      if (pr_valid !== 1'b1 || pr_data !== pair_waiting_data)
        fail($sformatf("pair %h withdrawn or changed before pr_ready took it", pair_waiting_data));
    core_reset_seen = 0;

    pair_offered = pr_valid && pr_ready;
    pair_offered_data = pr_data;
    pair_waiting = pr_valid && !pr_ready;
    pair_waiting_data = pr_data;
  end

  always @(posedge clk) begin
    if (pair_offered && rst_n)
      take_pair(pair_offered_data);
    pair_offered = 0;
  end

  function automatic void expect_case_pairs();
    int index = 0;

    for (int tile = 0; tile < 8; tile++) begin
      expected_pairs[tile].delete();
      tile_received[tile] = 0;
      for (int n = 0; n < case_tile_pairs[tile]; n++) begin
        if (case_pairs[index][31:29] != tile)
          fail($sformatf("case %s: pair %h is listed under tile %0d", case_name, case_pairs[index], tile));
        expected_pairs[tile].push_back(case_pairs[index]);
        index++;
      end
    end
    defect_balance = case_defects;
    defects_tracked = case_defects_known;
    pairs_by_defect = 0;
    scoring = 1;
  endfunction

  function automatic int pairs_outstanding();
    int total = 0;

    for (int tile = 0; tile < 8; tile++)
      total += expected_pairs[tile].size();
    return total;
  endfunction

  // every expected pair arrives, and nothing more in a quiet time after
  task automatic wait_case_pairs(int limit_cycles);
    int waited = 0;

    while (pairs_outstanding() > 0 && waited < limit_cycles && !finished) begin
      @(negedge clk);
      waited++;
    end
    for (int tile = 0; tile < 8; tile++)
      if (expected_pairs[tile].size() > 0)
        fail($sformatf("tile %0d: %0d pairs missing, the next expected is %h",
                       tile, expected_pairs[tile].size(), expected_pairs[tile][0]));
    repeat (800)
      @(negedge clk);
  endtask

  function automatic void check_defects_paired();
    int reported = 0;

    if (!defects_tracked)
      return;
    foreach (defect_balance[key]) begin
      if (defect_balance[key] != 0 && reported < 5) begin
        fail($sformatf("tile %0d round %0d ancilla %0d: defect paired %0d times too %s",
                       key >> 11, (key >> 5) & 63, key & 31,
                       defect_balance[key] < 0 ? -defect_balance[key] : defect_balance[key],
                       defect_balance[key] < 0 ? "often" : "few"));
        reported++;
      end
    end
  endfunction
