module pair_unit
  import tile_pkg::*;
#(
  parameter int WINDOW_DEPTH = 4,
  parameter int SLOT_BITS = $clog2(WINDOW_DEPTH)
) (
  input  logic                                             clk,
  input  logic                                             rst_n,

  // round
  input  logic                                             start,
  input  logic [SLOT_BITS-1:0]                             oldest,
  input  logic [WINDOW_DEPTH-1:0][ROUND_BITS-1:0]          slot_round,
  input  logic                                             flush_round,
  input  logic                                             overrun,
  output logic                                             done,

  // nodes
  input  logic [WINDOW_DEPTH*ANCILLAS-1:0]                 defect,
  input  logic [WINDOW_DEPTH*ANCILLAS-1:0]                 match,
  input  logic [WINDOW_DEPTH*ANCILLAS-1:0][NODE_BITS-1:0]  root,
  output logic [NODE_BITS-1:0]                             pair_root,
  output logic [WINDOW_DEPTH*ANCILLAS-1:0]                 defect_clear,

  // pair FIFO
  output logic                                             push_valid,
  input  logic                                             push_ready,
  output logic [PAIR_FIFO_BITS-1:0]                        push_data
);

  localparam int NODES = WINDOW_DEPTH * ANCILLAS;

  function automatic logic [WINDOW_DEPTH-1:0] lowest_slot(logic [WINDOW_DEPTH-1:0] hits);
    logic [WINDOW_DEPTH-1:0] lowest;
    logic                    seen;
    seen = 1'b0;
    for (int s = 0; s < WINDOW_DEPTH; s++) begin
      lowest[s] = hits[s] && !seen;
      seen = seen || hits[s];
    end
    return lowest;
  endfunction

  typedef enum logic [1:0] {
    STEP_IDLE,
    STEP_SELECT,
    STEP_MATCH,
    STEP_EMIT
  } step_t;

  step_t                      step_q;
  logic [ANCILLA_BITS-1:0]    current_q;
  logic [NODE_BITS-1:0]       pair_root_q;
  logic [NODES-1:0]           match_q;
  logic                       first_valid_q;
  logic                       second_valid_q;
  logic [ANCILLA_BITS-1:0]    first_q;
  logic [ANCILLA_BITS-1:0]    second_q;
  logic [NODE_BITS-1:0]       first_root_q;
  logic [NODE_BITS-1:0]       second_root_q;

  // oldest slot
  logic [ANCILLAS-1:0]                 oldest_defect;
  logic [ANCILLAS-1:0][NODE_BITS-1:0]  oldest_root;
  logic [ROUND_BITS-1:0]               oldest_round;
  logic [NODES-1:0]                    current_node;

  always_comb begin
    oldest_defect = '0;
    oldest_root = '0;
    oldest_round = '0;
    for (int s = 0; s < WINDOW_DEPTH; s++) begin
      if (oldest == SLOT_BITS'(s)) begin
        oldest_defect = defect[s * ANCILLAS +: ANCILLAS];
        oldest_round = slot_round[s];
        for (int k = 0; k < ANCILLAS; k++) begin
          oldest_root[k] = root[s * ANCILLAS + k];
        end
      end
    end
  end

  for (genvar n = 0; n < NODES; n++) begin : g_current
    assign current_node[n] = oldest == SLOT_BITS'(n / ANCILLAS) && current_q == ANCILLA_BITS'(n % ANCILLAS);
  end

  // next two defects of the oldest slot above the current one
  logic [ANCILLAS-1:0]   waiting;
  logic [ANCILLAS-1:0]   first;
  logic [ANCILLAS-1:0]   second;
  logic [NODE_BITS-1:0]  first_root;
  logic [NODE_BITS-1:0]  second_root;

  always_comb begin
    for (int k = 0; k < ANCILLAS; k++) begin
      waiting[k] = oldest_defect[k] && (step_q == STEP_SELECT || ANCILLA_BITS'(k) > current_q);
    end
    first = lowest_one(waiting);
    second = lowest_one(waiting & ~first);
    first_root = '0;
    second_root = '0;
    for (int k = 0; k < ANCILLAS; k++) begin
      first_root = first_root | (oldest_root[k] & {NODE_BITS{first[k]}});
      second_root = second_root | (oldest_root[k] & {NODE_BITS{second[k]}});
    end
  end

  // lowest matching node
  logic [WINDOW_DEPTH-1:0]                     slot_hit;
  logic [WINDOW_DEPTH-1:0][ANCILLAS-1:0]       slot_lowest;
  logic [WINDOW_DEPTH-1:0]                     partner_slot_hot;
  logic [SLOT_BITS-1:0]                        partner_slot;
  logic [ANCILLAS-1:0]                         partner_lowest;
  logic [ANCILLA_BITS-1:0]                     partner;
  logic [ROUND_BITS-1:0]                       partner_round;
  logic                                        found;
  logic [NODES-1:0]                            partner_node;

  always_comb begin
    for (int s = 0; s < WINDOW_DEPTH; s++) begin
      slot_hit[s] = |match_q[s * ANCILLAS +: ANCILLAS];
      slot_lowest[s] = lowest_one(match_q[s * ANCILLAS +: ANCILLAS]);
    end
    partner_slot_hot = lowest_slot(slot_hit);
    partner_slot = '0;
    partner_lowest = '0;
    partner_round = '0;
    for (int s = 0; s < WINDOW_DEPTH; s++) begin
      if (partner_slot_hot[s]) begin
        partner_slot = partner_slot | SLOT_BITS'(s);
        partner_lowest = partner_lowest | slot_lowest[s];
        partner_round = partner_round | slot_round[s];
      end
    end
    partner = one_hot_index(partner_lowest);
    found = |slot_hit;
  end

  for (genvar n = 0; n < NODES; n++) begin : g_partner
    assign partner_node[n] = partner_slot_hot[n / ANCILLAS] && slot_lowest[n / ANCILLAS][n % ANCILLAS];
  end

  // pair word
  logic emit;
  logic use_second;
  logic next_valid;

  assign push_valid = step_q == STEP_EMIT;
  assign emit = push_valid && push_ready;
  // defects of the oldest slot below the next one are cleared already, so the
  // partner is the next defect when it matches and no lower slot does
  logic lower_hit;
  logic first_hit;

  always_comb begin
    lower_hit = 1'b0;
    first_hit = 1'b0;
    for (int s = 0; s < WINDOW_DEPTH; s++) begin
      if (SLOT_BITS'(s) < oldest) begin
        lower_hit = lower_hit || slot_hit[s];
      end
      if (SLOT_BITS'(s) == oldest) begin
        first_hit = match_q[s * ANCILLAS + int'(first_q)];
      end
    end
  end

  assign use_second = first_hit && !lower_hit;
  assign next_valid = use_second ? second_valid_q : first_valid_q;

  logic [ROUND_BITS-1:0]   round_b;
  logic [ANCILLA_BITS-1:0] ancilla_b;
  logic                    other_round;

  assign round_b = found ? partner_round : oldest_round;
  assign ancilla_b = found ? partner : ANCILLA_BITS'(BOUNDARY_ANCILLA);
  assign other_round = found && partner_slot != oldest;
  assign push_data = {oldest_round, current_q, round_b, ancilla_b, other_round, flush_round, overrun, !found};

  assign defect_clear = {NODES{emit}} & (current_node | partner_node);

  // steps
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_q <= STEP_IDLE;
    end else begin
      case (step_q)
        STEP_IDLE: begin
          if (start) begin
            step_q <= STEP_SELECT;
          end
        end
        STEP_SELECT: begin
          if (|waiting) begin
            step_q <= STEP_MATCH;
          end else begin
            step_q <= STEP_IDLE;
          end
        end
        STEP_MATCH: begin
          step_q <= STEP_EMIT;
        end
        STEP_EMIT: begin
          if (emit && next_valid) begin
            step_q <= STEP_MATCH;
          end else if (emit) begin
            step_q <= STEP_IDLE;
          end
        end
        default: begin
          step_q <= STEP_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (step_q == STEP_SELECT) begin
      current_q <= one_hot_index(first);
      pair_root_q <= first_root;
    end else if (emit) begin
      current_q <= use_second ? second_q : first_q;
      pair_root_q <= use_second ? second_root_q : first_root_q;
    end

    if (step_q == STEP_MATCH) begin
      match_q <= match & ~current_node;
      first_valid_q <= |first;
      second_valid_q <= |second;
      first_q <= one_hot_index(first);
      second_q <= one_hot_index(second);
      first_root_q <= first_root;
      second_root_q <= second_root;
    end
  end

  assign done = (step_q == STEP_SELECT && !(|waiting)) || (emit && !next_valid);
  assign pair_root = pair_root_q;

endmodule
