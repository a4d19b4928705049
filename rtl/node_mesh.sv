module node_mesh
  import tile_pkg::*;
#(
  parameter int WINDOW_DEPTH = 4
) (
  input  logic                                                  clk,
  input  logic                                                  rst_n,

  // round load
  input  logic [WINDOW_DEPTH-1:0]                               slot_load,
  input  logic [3:0]                                            word_load,
  input  logic [WORD_LANES*WEIGHT_BITS-1:0]                     load_data,

  // slot state
  input  logic [WINDOW_DEPTH-1:0]                               occupied,
  input  logic [WINDOW_DEPTH-1:0]                               forward_live,

  // grow phase
  input  logic                                                  restart,
  input  logic                                                  update,
  input  logic                                                  grow,
  output logic [WINDOW_DEPTH*ANCILLAS-1:0]                      changed,
  output logic [WINDOW_DEPTH*ANCILLAS-1:0]                      odd,

  // pair phase
  input  logic [NODE_BITS-1:0]                                  pair_root,
  input  logic [WINDOW_DEPTH*ANCILLAS-1:0]                      defect_clear,
  output logic [WINDOW_DEPTH*ANCILLAS-1:0]                      defect,
  output logic [WINDOW_DEPTH*ANCILLAS-1:0]                      match,
  output logic [WINDOW_DEPTH*ANCILLAS-1:0][NODE_BITS-1:0]       root
);

  localparam int NODES = WINDOW_DEPTH * ANCILLAS;

  // growth steps to full for each weight lane and the spatial weight
  logic [WORD_LANES-1:0][REMAINING_BITS-1:0] lane_steps;
  logic [REMAINING_BITS-1:0]                 spatial_steps;

  for (genvar i = 0; i < WORD_LANES; i++) begin : g_lane
    assign lane_steps[i] = steps_to_full(load_data[i * WEIGHT_BITS +: WEIGHT_BITS]);
  end

  assign spatial_steps = steps_to_full(load_data[SPATIAL_FIELD +: WEIGHT_BITS]);

  logic [NODES-1:0]                  parity;
  logic [NODES-1:0]                  boundary;
  logic [NODES-1:0][DIRECTIONS:1]    parent_is;
  logic [NODES-1:0]                  up_left_full;
  logic [NODES-1:0]                  up_right_full;
  logic [NODES-1:0]                  forward_full;

  for (genvar s = 0; s < WINDOW_DEPTH; s++) begin : g_slot
    for (genvar a = 0; a < ANCILLAS; a++) begin : g_ancilla
      localparam int N = s * ANCILLAS + a;
      localparam int DOWN_LEFT = near_node(WINDOW_DEPTH, N, DIR_DOWN_LEFT);
      localparam int DOWN_RIGHT = near_node(WINDOW_DEPTH, N, DIR_DOWN_RIGHT);
      localparam int BACK = near_node(WINDOW_DEPTH, N, DIR_BACK);

      logic [DIRECTIONS:1][NODE_BITS-1:0] near_root;
      logic [DIRECTIONS:1]                near_parity;
      logic [DIRECTIONS:1]                near_boundary;
      logic [DIRECTIONS:1]                near_odd;
      logic [DIRECTIONS:1]                near_child;
      logic                               down_left_full;
      logic                               down_right_full;

      for (genvar d = 1; d <= DIRECTIONS; d++) begin : g_near
        localparam int M = near_node(WINDOW_DEPTH, N, d);
        if (M >= 0) begin : g_present
          assign near_root[d] = root[M];
          assign near_parity[d] = parity[M];
          assign near_boundary[d] = boundary[M];
          assign near_odd[d] = odd[M];
          assign near_child[d] = parent_is[M][opposite(d)];
        end else begin : g_absent
          assign near_root[d] = '1;
          assign near_parity[d] = 1'b0;
          assign near_boundary[d] = 1'b0;
          assign near_odd[d] = 1'b0;
          assign near_child[d] = 1'b0;
        end
      end

      // edges owned by the neighbours below
      if (DOWN_LEFT >= 0) begin : g_down_left
        assign down_left_full = up_right_full[DOWN_LEFT];
      end else begin : g_no_down_left
        assign down_left_full = 1'b0;
      end

      if (DOWN_RIGHT >= 0) begin : g_down_right
        assign down_right_full = up_left_full[DOWN_RIGHT];
      end else begin : g_no_down_right
        assign down_right_full = 1'b0;
      end

      node_element #(
        .INDEX          (N),
        .HAS_UP_LEFT    (near_node(WINDOW_DEPTH, N, DIR_UP_LEFT) >= 0),
        .HAS_UP_RIGHT   (near_node(WINDOW_DEPTH, N, DIR_UP_RIGHT) >= 0),
        .HAS_BOUNDARY   (has_boundary(a))
      ) u_node (
        .clk             (clk),
        .rst_n           (rst_n),
        .forward_load    (slot_load[s] && word_load[a / WORD_LANES]),
        .forward_steps   (lane_steps[a % WORD_LANES]),
        .defect_load     (slot_load[s] && word_load[3]),
        .defect_in       (load_data[a]),
        .spatial_steps   (spatial_steps),
        .occupied        (occupied[s]),
        .forward_live    (forward_live[s]),
        .restart         (restart),
        .update          (update),
        .grow            (grow),
        .near_root       (near_root),
        .near_parity     (near_parity),
        .near_boundary   (near_boundary),
        .near_odd        (near_odd),
        .near_child      (near_child),
        .down_left_full  (down_left_full),
        .down_right_full (down_right_full),
        .back_full       (forward_full[BACK]),
        .root            (root[N]),
        .parity          (parity[N]),
        .boundary        (boundary[N]),
        .odd             (odd[N]),
        .parent_is       (parent_is[N]),
        .up_left_full    (up_left_full[N]),
        .up_right_full   (up_right_full[N]),
        .forward_full    (forward_full[N]),
        .changed         (changed[N]),
        .pair_root       (pair_root),
        .defect_clear    (defect_clear[N]),
        .defect          (defect[N]),
        .match           (match[N])
      );
    end
  end

endmodule
