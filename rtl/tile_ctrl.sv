module tile_ctrl
  import tile_pkg::*;
#(
  parameter int WINDOW_DEPTH = 4,
  parameter int SLOT_BITS = $clog2(WINDOW_DEPTH)
) (
  input  logic                                      clk,
  input  logic                                      rst_n,

  // weight load port, as registered at the tile boundary
  input  logic                                      word_valid,
  input  logic                                      word_last,
  input  logic [ROUND_BITS-1:0]                     word_round,
  input  logic                                      flush,
  output logic                                      wl_ready,

  // status
  output logic                                      st_busy,
  output logic                                      st_overrun,

  // round load
  output logic [WINDOW_DEPTH-1:0]                   slot_load,
  output logic [3:0]                                word_load,

  // slot state
  output logic [WINDOW_DEPTH-1:0]                   occupied,
  output logic [WINDOW_DEPTH-1:0]                   forward_live,
  output logic [WINDOW_DEPTH-1:0][ROUND_BITS-1:0]   slot_round,
  output logic [SLOT_BITS-1:0]                      oldest,

  // grow phase
  output logic                                      restart,
  output logic                                      update,
  output logic                                      grow,
  input  logic [WINDOW_DEPTH*ANCILLAS-1:0]          changed,
  input  logic [WINDOW_DEPTH*ANCILLAS-1:0]          odd,

  // pair phase
  output logic                                      pair_start,
  output logic                                      flush_round,
  output logic                                      overrun,
  input  logic                                      pair_done
);

  localparam int COUNT_BITS = $clog2(WINDOW_DEPTH + 1);
  localparam int CYCLE_BITS = $clog2(GROW_CYCLES);

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_LOAD,
    PHASE_PREPARE,
    PHASE_GROW,
    PHASE_PAIR
  } phase_t;

  phase_t                          phase_q;
  phase_t                          phase_next;
  logic [SLOT_BITS-1:0]            oldest_q;
  logic [COUNT_BITS-1:0]           count_q;
  logic [COUNT_BITS-1:0]           count_next;
  logic [WINDOW_DEPTH-1:0]         occupied_q;
  logic [1:0]                      word_count_q;
  logic                            ready_q;
  logic                            ready_seen_q;
  logic [CYCLE_BITS-1:0]           cycle_q;
  logic                            restart_q;
  logic                            update_q;
  logic                            grow_q;
  logic                            grew_q;
  logic                            flush_round_q;
  logic                            overrun_q;
  logic                            busy_q;
  logic                            overrun_pulse_q;

  // load words
  logic                 accepted;
  logic                 round_loaded;
  logic [SLOT_BITS:0]   slot_sum;
  logic [SLOT_BITS-1:0] new_slot;

  assign accepted = word_valid && ready_seen_q;
  assign round_loaded = accepted && word_last;
  assign slot_sum = {1'b0, oldest_q} + (SLOT_BITS + 1)'(count_q);
  assign new_slot = slot_sum >= (SLOT_BITS + 1)'(WINDOW_DEPTH) ? SLOT_BITS'(slot_sum - (SLOT_BITS + 1)'(WINDOW_DEPTH)) : SLOT_BITS'(slot_sum);

  for (genvar s = 0; s < WINDOW_DEPTH; s++) begin : g_slot_load
    assign slot_load[s] = new_slot == SLOT_BITS'(s);
  end

  for (genvar w = 0; w < 3; w++) begin : g_word_load
    assign word_load[w] = accepted && !word_last && word_count_q == 2'(w);
  end

  assign word_load[3] = round_loaded;

  // grow decision on the flags of the cycle before
  logic changed_any;
  logic odd_any;
  logic quiet;
  logic grow_decision;
  logic settled;
  logic grow_last;
  logic pair_needed;

  assign changed_any = |changed;
  assign odd_any = |odd;
  assign quiet = cycle_q >= CYCLE_BITS'(2) && !changed_any;
  assign grow_decision = quiet && odd_any && !grew_q && !grow_q;
  assign settled = quiet && !odd_any && !grew_q;
  assign grow_last = settled || cycle_q == CYCLE_BITS'(GROW_CYCLES - 1);
  assign pair_needed = count_q == COUNT_BITS'(WINDOW_DEPTH) || flush_round_q;
  assign pair_start = phase_q == PHASE_GROW && grow_last && pair_needed;

  // phases
  always_comb begin
    phase_next = phase_q;
    case (phase_q)
      PHASE_IDLE: begin
        if (accepted) begin
          phase_next = PHASE_LOAD;
        end else if (flush && count_q != '0) begin
          phase_next = PHASE_PREPARE;
        end
      end
      PHASE_LOAD: begin
        if (round_loaded) begin
          phase_next = PHASE_PREPARE;
        end
      end
      PHASE_PREPARE: begin
        phase_next = PHASE_GROW;
      end
      PHASE_GROW: begin
        if (grow_last && pair_needed) begin
          phase_next = PHASE_PAIR;
        end else if (grow_last) begin
          phase_next = PHASE_IDLE;
        end
      end
      PHASE_PAIR: begin
        if (pair_done) begin
          phase_next = PHASE_IDLE;
        end
      end
      default: begin
        phase_next = PHASE_IDLE;
      end
    endcase
  end

  // one more word can arrive on the ready already sent, so ready is only
  // raised while the words seen and that one stay within four
  logic [2:0] words_promised;
  logic       ready_next;

  assign words_promised = 3'(word_count_q) + 3'(accepted) + 3'(ready_q);
  assign ready_next = (phase_next == PHASE_IDLE || phase_next == PHASE_LOAD) && !flush && words_promised < 3'd4;

  // slot bookkeeping
  logic free_slot;

  assign free_slot = phase_q == PHASE_PAIR && pair_done;

  always_comb begin
    count_next = count_q;
    if (round_loaded) begin
      count_next = count_q + 1'b1;
    end else if (free_slot) begin
      count_next = count_q - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_q <= PHASE_IDLE;
      oldest_q <= '0;
      count_q <= '0;
      occupied_q <= '0;
      word_count_q <= '0;
      ready_q <= 1'b0;
      ready_seen_q <= 1'b0;
      restart_q <= 1'b0;
      update_q <= 1'b0;
      grow_q <= 1'b0;
      grew_q <= 1'b0;
      busy_q <= 1'b0;
      overrun_pulse_q <= 1'b0;
    end else begin
      phase_q <= phase_next;
      count_q <= count_next;
      ready_q <= ready_next;
      ready_seen_q <= ready_q;
      restart_q <= phase_q == PHASE_PREPARE;
      update_q <= phase_q == PHASE_GROW && !grow_last;
      grow_q <= phase_q == PHASE_GROW && !grow_last && grow_decision;
      grew_q <= grow_q;
      busy_q <= phase_next != PHASE_IDLE || (flush && count_next != '0);
      overrun_pulse_q <= phase_q == PHASE_GROW && grow_last && !settled;

      if (round_loaded) begin
        word_count_q <= '0;
        occupied_q[new_slot] <= 1'b1;
      end else if (accepted) begin
        word_count_q <= word_count_q + 1'b1;
      end

      if (free_slot) begin
        occupied_q[oldest_q] <= 1'b0;
        oldest_q <= oldest_q == SLOT_BITS'(WINDOW_DEPTH - 1) ? '0 : oldest_q + 1'b1;
      end
    end
  end

  // round data
  always_ff @(posedge clk) begin
    if (phase_q == PHASE_PREPARE) begin
      cycle_q <= '0;
    end else if (phase_q == PHASE_GROW) begin
      cycle_q <= cycle_q + 1'b1;
    end

    if (phase_q == PHASE_IDLE) begin
      flush_round_q <= !accepted;
    end

    if (phase_q == PHASE_GROW && grow_last) begin
      overrun_q <= !settled;
    end
  end

  for (genvar s = 0; s < WINDOW_DEPTH; s++) begin : g_slot
    always_ff @(posedge clk) begin
      if (round_loaded && slot_load[s]) begin
        slot_round[s] <= word_round;
      end
    end

    // the edge from the newest slot to the oldest stays open
    localparam int NEXT = (s + 1) % WINDOW_DEPTH;

    assign forward_live[s] = occupied_q[s] && occupied_q[NEXT] && oldest_q != SLOT_BITS'(NEXT);
  end

  // outputs
  assign wl_ready = ready_q;
  assign st_busy = busy_q;
  assign st_overrun = overrun_pulse_q;
  assign occupied = occupied_q;
  assign oldest = oldest_q;
  assign restart = restart_q;
  assign update = update_q;
  assign grow = grow_q;
  assign flush_round = flush_round_q;
  assign overrun = overrun_q;

endmodule
