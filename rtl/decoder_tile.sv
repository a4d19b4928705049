module decoder_tile #(
  parameter int WINDOW_DEPTH = 3
) (
  input  logic        clk,
  input  logic        rst_n,

  // weight load from the ring controller
  input  logic        wl_valid,
  output logic        wl_ready,
  input  logic [63:0] wl_data,
  input  logic        wl_last,

  // pair stream
  output logic        pr_valid,
  input  logic        pr_ready,
  output logic [31:0] pr_data,

  // configuration and status
  input  logic [2:0]  cfg_tile_id,
  input  logic        cfg_flush,
  output logic        st_busy,
  output logic        st_overrun,

  // scan, stitched after synthesis
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  import tile_pkg::*;

  // WINDOW_DEPTH lies in 3 to 5, because two slots would make the time-back
  // and time-forward neighbours one node and six would overflow the node index
  localparam int NODES = WINDOW_DEPTH * ANCILLAS;
  localparam int SLOT_BITS = $clog2(WINDOW_DEPTH);

  // port registers
  logic        wl_valid_q;
  logic [63:0] wl_data_q;
  logic        wl_last_q;
  logic [2:0]  tile_id_q;
  logic        flush_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wl_valid_q <= 1'b0;
      flush_q <= 1'b0;
    end else begin
      wl_valid_q <= wl_valid;
      flush_q <= cfg_flush;
    end
  end

  always_ff @(posedge clk) begin
    wl_data_q <= wl_data;
    wl_last_q <= wl_last;
    tile_id_q <= cfg_tile_id;
  end

  // control
  logic [WINDOW_DEPTH-1:0]                   slot_load;
  logic [3:0]                                word_load;
  logic [WINDOW_DEPTH-1:0]                   occupied;
  logic [WINDOW_DEPTH-1:0]                   forward_live;
  logic [WINDOW_DEPTH-1:0][ROUND_BITS-1:0]   slot_round;
  logic [SLOT_BITS-1:0]                      oldest;
  logic                                      restart;
  logic                                      update;
  logic                                      grow;
  logic [NODES-1:0]                          changed;
  logic [NODES-1:0]                          odd;
  logic                                      pair_start;
  logic                                      flush_round;
  logic                                      overrun;
  logic                                      pair_done;

  tile_ctrl #(
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) u_ctrl (
    .clk                 (clk),
    .rst_n               (rst_n),
    .word_valid          (wl_valid_q),
    .word_last           (wl_last_q),
    .word_round          (wl_data_q[ROUND_FIELD +: ROUND_BITS]),
    .flush               (flush_q),
    .wl_ready            (wl_ready),
    .st_busy             (st_busy),
    .st_overrun          (st_overrun),
    .slot_load           (slot_load),
    .word_load           (word_load),
    .occupied            (occupied),
    .forward_live        (forward_live),
    .slot_round          (slot_round),
    .oldest              (oldest),
    .restart             (restart),
    .update              (update),
    .grow                (grow),
    .changed             (changed),
    .odd                 (odd),
    .pair_start          (pair_start),
    .flush_round         (flush_round),
    .overrun             (overrun),
    .pair_done           (pair_done)
  );

  // nodes
  logic [NODE_BITS-1:0]             pair_root;
  logic [NODES-1:0]                 defect_clear;
  logic [NODES-1:0]                 defect;
  logic [NODES-1:0]                 match;
  logic [NODES-1:0][NODE_BITS-1:0]  root;

  node_mesh #(
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) u_mesh (
    .clk            (clk),
    .rst_n          (rst_n),
    .slot_load      (slot_load),
    .word_load      (word_load),
    .load_data      (wl_data_q),
    .occupied       (occupied),
    .forward_live   (forward_live),
    .restart        (restart),
    .update         (update),
    .grow           (grow),
    .changed        (changed),
    .odd            (odd),
    .pair_root      (pair_root),
    .defect_clear   (defect_clear),
    .defect         (defect),
    .match          (match),
    .root           (root)
  );

  // pairing
  logic                       push_valid;
  logic                       push_ready;
  logic [PAIR_FIFO_BITS-1:0]  push_data;
  logic [PAIR_FIFO_BITS-1:0]  pair_word;

  pair_unit #(
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) u_pair (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (pair_start),
    .oldest       (oldest),
    .slot_round   (slot_round),
    .flush_round  (flush_round),
    .overrun      (overrun),
    .done         (pair_done),
    .defect       (defect),
    .match        (match),
    .root         (root),
    .pair_root    (pair_root),
    .defect_clear (defect_clear),
    .push_valid   (push_valid),
    .push_ready   (push_ready),
    .push_data    (push_data)
  );

  // the FIFO's output register is the port register of pr_valid and pr_data.
  // pr_ready enables it directly, because a registered ready would let a word
  // be offered only every other cycle without being sent twice.
  sync_fifo #(
    .WIDTH (PAIR_FIFO_BITS),
    .DEPTH (ANCILLAS)
  ) u_pair_fifo (
    .clk        (clk),
    .rst_n      (rst_n),
    .push_valid (push_valid),
    .push_ready (push_ready),
    .push_data  (push_data),
    .pop_valid  (pr_valid),
    .pop_ready  (pr_ready),
    .pop_data   (pair_word)
  );

  assign pr_data = {tile_id_q, pair_word[PAIR_FIFO_BITS-1:4], 3'b000, pair_word[3:0]};

  assign scan_out = '0;

endmodule
