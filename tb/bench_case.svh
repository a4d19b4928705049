  // case files
  localparam int BEAT_LIMIT = 65536;
  localparam int REG_LIMIT = 8192;
  localparam int PAIR_LIMIT = 65536;
  localparam int MEASURED_ROUNDS = 32;
  localparam int META_WORDS = 20;

  string       case_root = "tests/cases";
  string       case_name = "";
  logic [31:0] case_meta [0:META_WORDS-1];
  logic [43:0] case_regs [0:REG_LIMIT-1];
  logic [79:0] case_beats [0:BEAT_LIMIT-1];
  logic [31:0] case_pairs [0:PAIR_LIMIT-1];
  int          case_reg_count = 0;
  int          case_beat_count = 0;
  int          case_pair_count = 0;
  int          case_tile_pairs [8];
  bit          case_flush_at_end = 0;
  logic [31:0] case_expected_rounds;
  logic [31:0] case_expected_sequence;
  logic [31:0] case_expected_incomplete;
  logic [31:0] case_expected_overrun;
  logic [31:0] case_expected_latency;
  logic [31:0] case_expected_round_cycles [4];

  // place of each beat in its patch's round, and the measured round it belongs to
  int          beat_place [0:BEAT_LIMIT-1];
  int          beat_round_ordinal [0:BEAT_LIMIT-1];

  // defects of the stored rounds, keyed by tile, round[5:0] and ancilla
  int          case_defects [int];
  int          case_defect_total = 0;
  bit          case_defects_known = 0;

  function automatic bit file_exists(string path);
    int descriptor;

    descriptor = $fopen(path, "r");
    if (descriptor == 0)
      return 0;
    $fclose(descriptor);
    return 1;
  endfunction

  // data lines of a hex file, where // lines and blank lines are not data
  function automatic int data_lines(string path);
    int    descriptor;
    int    count = 0;
    string line;

    descriptor = $fopen(path, "r");
    if (descriptor == 0)
      return -1;
    while ($fgets(line, descriptor) > 0) begin
      if (line.len() >= 2 && line.substr(0, 1) == "//")
        continue;
      for (int i = 0; i < line.len(); i++) begin
        if (line[i] != " " && line[i] != "\n" && line[i] != "\r" && line[i] != "\t") begin
          count++;
          break;
        end
      end
    end
    $fclose(descriptor);
    return count;
  endfunction

  function automatic int defect_key(int tile, int round, int ancilla);
    return (tile << 11) | ((round & 63) << 5) | ancilla;
  endfunction

  // Hard decisions and stored rounds follow the readout states of the
  // specification. Only a case without errors is used, where every stored
  // round is whole, so the incomplete-round rules never apply.
  function automatic void derive_case_defects();
    int   state [4];
    int   last_round [4];
    int   count [4];
    bit   previous [4][2][24];
    int   ordinal_of [int];
    int   ordinals = 0;
    bit   ordinals_closed = 0;

    case_defects.delete();
    case_defect_total = 0;
    foreach (state[patch]) begin
      state[patch] = 0;
      last_round[patch] = 0;
      count[patch] = 0;
    end
    foreach (previous[patch, kind, ancilla])
      previous[patch][kind][ancilla] = 1'b0;

    for (int index = 0; index < case_beat_count; index++) begin
      logic [79:0] line = case_beats[index];
      int patch = line[73:72];
      int round = line[71:64];
      int place;

      beat_place[index] = -1;
      beat_round_ordinal[index] = -1;
      if (line[79])
        continue;

      if (!ordinals_closed) begin
        if (!ordinal_of.exists(round)) begin
          ordinal_of[round] = ordinals;
          ordinals++;
          if (ordinals > MEASURED_ROUNDS + 8)
            ordinals_closed = 1;
        end
        if (!ordinals_closed)
          beat_round_ordinal[index] = ordinal_of[round];
      end

      if (state[patch] == 0) begin
        state[patch] = 1;
        last_round[patch] = round;
        continue;
      end
      if (state[patch] == 1) begin
        if (round == last_round[patch])
          continue;
        state[patch] = 2;
        last_round[patch] = round;
        count[patch] = 0;
      end else if (round != last_round[patch]) begin
        if (state[patch] == 2)
          state[patch] = 3;
        last_round[patch] = round;
        count[patch] = 0;
      end

      place = count[patch];
      beat_place[index] = place;
      if (place >= 6)
        continue;
      count[patch]++;
      for (int lane = 0; lane < 8; lane++) begin
        int  kind = place / 3;
        int  ancilla = 8 * (place % 3) + lane;
        bit  decision = line[8 * lane + 7];
        bit  defect = decision ^ previous[patch][kind][ancilla];

        previous[patch][kind][ancilla] = decision;
        if (state[patch] == 3 && defect) begin
          int key = defect_key(2 * patch + kind, round, ancilla);

          case_defect_total++;
          if (case_defects.exists(key))
            case_defects[key]++;
          else
            case_defects[key] = 1;
        end
      end
    end
  endfunction

  function automatic bit load_case(string name);
    string folder;
    string files [4] = '{"meta.hex", "regs.hex", "beats.hex", "pairs.hex"};

    folder = {case_root, "/", name};
    case_name = name;
    foreach (files[i]) begin
      if (!file_exists({folder, "/", files[i]})) begin
        fail($sformatf("case %s has no %s", folder, files[i]));
        return 0;
      end
    end

    if (data_lines({folder, "/meta.hex"}) != META_WORDS) begin
      fail($sformatf("%s/meta.hex does not hold %0d words", folder, META_WORDS));
      return 0;
    end
    $readmemh({folder, "/meta.hex"}, case_meta);
    case_reg_count = case_meta[0];
    case_beat_count = case_meta[1];
    case_pair_count = 0;
    for (int tile = 0; tile < 8; tile++) begin
      case_tile_pairs[tile] = case_meta[2 + tile];
      case_pair_count += case_tile_pairs[tile];
    end
    case_flush_at_end = case_meta[10][0];
    case_expected_rounds = case_meta[11];
    case_expected_sequence = case_meta[12];
    case_expected_incomplete = case_meta[13];
    case_expected_overrun = case_meta[14];
    case_expected_latency = case_meta[15];
    for (int word = 0; word < 4; word++)
      case_expected_round_cycles[word] = case_meta[16 + word];
    if (case_reg_count >= REG_LIMIT || case_beat_count >= BEAT_LIMIT || case_pair_count >= PAIR_LIMIT) begin
      fail($sformatf("case %s is larger than the bench holds", name));
      return 0;
    end

    for (int i = 0; i <= case_reg_count; i++)
      case_regs[i] = '0;
    for (int i = 0; i <= case_beat_count; i++)
      case_beats[i] = '1;
    for (int i = 0; i <= case_pair_count; i++)
      case_pairs[i] = '1;
    if (case_reg_count > 0)
      $readmemh({folder, "/regs.hex"}, case_regs, 0, case_reg_count - 1);
    if (case_beat_count > 0)
      $readmemh({folder, "/beats.hex"}, case_beats, 0, case_beat_count - 1);
    if (case_pair_count > 0)
      $readmemh({folder, "/pairs.hex"}, case_pairs, 0, case_pair_count - 1);

    // a short file leaves the fill value in its last line
    if ((case_reg_count > 0 && case_regs[case_reg_count - 1] == '0)
        || (case_beat_count > 0 && case_beats[case_beat_count - 1] == '1)
        || (case_pair_count > 0 && case_pairs[case_pair_count - 1] == '1)) begin
      fail($sformatf("case %s: a file is shorter than meta.hex says", name));
      return 0;
    end

    derive_case_defects();
    case_defects_known = case_flush_at_end && case_expected_sequence == 0 && case_expected_incomplete == 0;
    note($sformatf("BENCH case %s: %0d register lines, %0d beat lines, %0d pairs%s",
                   name, case_reg_count, case_beat_count, case_pair_count,
                   case_flush_at_end ? ", flushed at the end" : ""));
    return 1;
  endfunction
