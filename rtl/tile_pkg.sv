package tile_pkg;

  // lattice of one stabilizer type
  localparam int DISTANCE = 7;
  localparam int ROW_CHECKS = 3;
  localparam int ANCILLAS = 24;
  localparam int WORD_LANES = 8;

  // field widths
  localparam int NODE_BITS = 7;
  localparam int ANCILLA_BITS = 5;
  localparam int ROUND_BITS = 6;
  localparam int WEIGHT_BITS = 8;
  localparam int BOUNDARY_ANCILLA = 31;

  // word 3 of a round
  localparam int ROUND_FIELD = 24;
  localparam int SPATIAL_FIELD = 32;

  // pair word without the tile number and the zero bits
  localparam int PAIR_FIFO_BITS = 2 * ROUND_BITS + 2 * ANCILLA_BITS + 4;

  // grow phase
  localparam int GROW_STEP = 8;
  localparam int GROW_CYCLES = 192;

  // an edge keeps the growth steps it still lacks to be full, not its growth
  // and weight. growth moves in steps of GROW_STEP and saturates at 255, which
  // reaches every weight, so the edge is full when no step is left.
  localparam int GROW_SHIFT = $clog2(GROW_STEP);
  localparam int REMAINING_BITS = WEIGHT_BITS - GROW_SHIFT + 1;

  // direction codes
  localparam int DIR_SELF = 0;
  localparam int DIR_UP_LEFT = 1;
  localparam int DIR_UP_RIGHT = 2;
  localparam int DIR_DOWN_LEFT = 3;
  localparam int DIR_DOWN_RIGHT = 4;
  localparam int DIR_BACK = 5;
  localparam int DIR_FORWARD = 6;
  localparam int DIRECTIONS = 6;

  // edges a node can own
  localparam int EDGE_UP_LEFT = 0;
  localparam int EDGE_UP_RIGHT = 1;
  localparam int EDGE_BOUNDARY = 2;
  localparam int EDGE_FORWARD = 3;
  localparam int EDGES = 4;

  function automatic int opposite(int direction);
    case (direction)
      DIR_UP_LEFT: return DIR_DOWN_RIGHT;
      DIR_UP_RIGHT: return DIR_DOWN_LEFT;
      DIR_DOWN_LEFT: return DIR_UP_RIGHT;
      DIR_DOWN_RIGHT: return DIR_UP_LEFT;
      DIR_BACK: return DIR_FORWARD;
      DIR_FORWARD: return DIR_BACK;
      default: return DIR_SELF;
    endcase
  endfunction

  // check (a, b) covers data qubits (a..a+1, b..b+1) that exist
  function automatic bit is_check(int a, int b);
    bit bulk;
    bit top;
    bit bottom;
    bulk = a >= 0 && a <= DISTANCE - 2 && b >= 0 && b <= DISTANCE - 2 && (a + b) % 2 == 0;
    top = a == -1 && b >= 1 && b <= DISTANCE - 2 && b % 2 == 1;
    bottom = a == DISTANCE - 1 && b >= 0 && b <= DISTANCE - 3 && b % 2 == 0;
    return bulk || top || bottom;
  endfunction

  function automatic bit is_qubit(int i, int j);
    return i >= 0 && i < DISTANCE && j >= 0 && j < DISTANCE;
  endfunction

  function automatic bit covers(int a, int b, int i, int j);
    return is_qubit(i, j) && (i == a || i == a + 1) && (j == b || j == b + 1);
  endfunction

  function automatic int ancilla_row(int n);
    return n / ROW_CHECKS;
  endfunction

  function automatic int ancilla_column(int n);
    int r;
    int k;
    r = n / ROW_CHECKS;
    k = n % ROW_CHECKS;
    return (r % 2 == 0) ? 2 * k + 1 : 2 * k;
  endfunction

  function automatic int ancilla_at(int r, int b);
    for (int n = 0; n < ANCILLAS; n++) begin
      if (ancilla_row(n) == r && ancilla_column(n) == b) begin
        return n;
      end
    end
    return -1;
  endfunction

  function automatic int checks_on_qubit(int i, int j);
    int count;
    count = 0;
    for (int a = -1; a < DISTANCE; a++) begin
      for (int b = -1; b < DISTANCE; b++) begin
        if (is_check(a, b) && covers(a, b, i, j)) begin
          count++;
        end
      end
    end
    return count;
  endfunction

  function automatic bit share_qubit(int n, int m);
    int a;
    int b;
    bit shared;
    a = ancilla_row(n) - 1;
    b = ancilla_column(n);
    shared = 0;
    for (int i = a; i <= a + 1; i++) begin
      for (int j = b; j <= b + 1; j++) begin
        if (covers(a, b, i, j) && covers(ancilla_row(m) - 1, ancilla_column(m), i, j)) begin
          shared = 1;
        end
      end
    end
    return shared;
  endfunction

  // spatial neighbour of ancilla n in direction 1 to 4, or -1
  function automatic int neighbour(int n, int direction);
    int r;
    int b;
    int m;
    r = ancilla_row(n);
    b = ancilla_column(n);
    case (direction)
      DIR_UP_LEFT: m = ancilla_at(r - 1, b - 1);
      DIR_UP_RIGHT: m = ancilla_at(r - 1, b + 1);
      DIR_DOWN_LEFT: m = ancilla_at(r + 1, b - 1);
      DIR_DOWN_RIGHT: m = ancilla_at(r + 1, b + 1);
      default: m = -1;
    endcase
    if (m >= 0 && !share_qubit(n, m)) begin
      m = -1;
    end
    return m;
  endfunction

  // neighbour of a node in a window of depth slots, or -1
  function automatic int near_node(int depth, int node, int direction);
    int s;
    int a;
    int m;
    s = node / ANCILLAS;
    a = node % ANCILLAS;
    case (direction)
      DIR_BACK: return ((s + depth - 1) % depth) * ANCILLAS + a;
      DIR_FORWARD: return ((s + 1) % depth) * ANCILLAS + a;
      default: m = neighbour(a, direction);
    endcase
    return m >= 0 ? s * ANCILLAS + m : -1;
  endfunction

  // a check owns one boundary edge when one of its qubits has no other check
  function automatic bit has_boundary(int n);
    int a;
    int b;
    bit found;
    a = ancilla_row(n) - 1;
    b = ancilla_column(n);
    found = 0;
    for (int i = a; i <= a + 1; i++) begin
      for (int j = b; j <= b + 1; j++) begin
        if (covers(a, b, i, j) && checks_on_qubit(i, j) == 1) begin
          found = 1;
        end
      end
    end
    return found;
  endfunction

  // edge growth
  function automatic logic [REMAINING_BITS-1:0] steps_to_full(logic [WEIGHT_BITS-1:0] weight);
    return {1'b0, weight[WEIGHT_BITS-1:GROW_SHIFT]} + REMAINING_BITS'(|weight[GROW_SHIFT-1:0]);
  endfunction

  function automatic logic [REMAINING_BITS-1:0] steps_left(logic [REMAINING_BITS-1:0] remaining, logic [1:0] steps);
    return remaining > REMAINING_BITS'(steps) ? remaining - REMAINING_BITS'(steps) : '0;
  endfunction

  // priority helpers over one slot
  function automatic logic [ANCILLAS-1:0] lowest_one(logic [ANCILLAS-1:0] bits);
    logic [ANCILLAS-1:0] below;
    below = bits << 1;
    for (int shift = 1; shift < ANCILLAS; shift = shift * 2) begin
      below = below | (below << shift);
    end
    return bits & ~below;
  endfunction

  function automatic logic [ANCILLA_BITS-1:0] one_hot_index(logic [ANCILLAS-1:0] one_hot);
    logic [ANCILLA_BITS-1:0] index;
    index = '0;
    for (int k = 0; k < ANCILLAS; k++) begin
      if (one_hot[k]) begin
        index = index | ANCILLA_BITS'(k);
      end
    end
    return index;
  endfunction

endpackage
