module node_element
  import tile_pkg::*;
#(
  parameter int INDEX = 0,
  parameter bit HAS_UP_LEFT = 1'b1,
  parameter bit HAS_UP_RIGHT = 1'b1,
  parameter bit HAS_BOUNDARY = 1'b0
) (
  input  logic                                clk,
  input  logic                                rst_n,

  // round load
  input  logic                                forward_load,
  input  logic [REMAINING_BITS-1:0]           forward_steps,
  input  logic                                defect_load,
  input  logic                                defect_in,
  input  logic [REMAINING_BITS-1:0]           spatial_steps,

  // slot state
  input  logic                                occupied,
  input  logic                                forward_live,

  // grow phase control
  input  logic                                restart,
  input  logic                                update,
  input  logic                                grow,

  // neighbours, indexed by direction code
  input  logic [DIRECTIONS:1][NODE_BITS-1:0]  near_root,
  input  logic [DIRECTIONS:1]                 near_parity,
  input  logic [DIRECTIONS:1]                 near_boundary,
  input  logic [DIRECTIONS:1]                 near_odd,
  input  logic [DIRECTIONS:1]                 near_child,
  input  logic                                down_left_full,
  input  logic                                down_right_full,
  input  logic                                back_full,

  // own state to the neighbours and the controller
  output logic [NODE_BITS-1:0]                root,
  output logic                                parity,
  output logic                                boundary,
  output logic                                odd,
  output logic [DIRECTIONS:1]                 parent_is,
  output logic                                up_left_full,
  output logic                                up_right_full,
  output logic                                forward_full,
  output logic                                changed,

  // pair phase
  input  logic [NODE_BITS-1:0]                pair_root,
  input  logic                                defect_clear,
  output logic                                defect,
  output logic                                match
);

  logic                        defect_q;
  logic [NODE_BITS-1:0]        root_q;
  logic [2:0]                  parent_q;
  logic                        parity_q;
  logic                        boundary_q;
  logic                        odd_q;
  logic                        changed_q;
  logic [EDGES-1:0]            edge_full;

  // defect
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      defect_q <= 1'b0;
    end else if (defect_load) begin
      defect_q <= defect_in;
    end else if (defect_clear) begin
      defect_q <= 1'b0;
    end
  end

  // owned edges
  localparam bit [EDGES-1:0] OWNED = {1'b1, HAS_BOUNDARY, HAS_UP_RIGHT, HAS_UP_LEFT};

  // the full flag is taken from the next count, so the merge of the next
  // cycle starts at flops and already sees this cycle's growth
  for (genvar e = 0; e < EDGES; e++) begin : g_edge
    if (OWNED[e]) begin : g_owned
      localparam bit FORWARD = e == EDGE_FORWARD;
      localparam int FAR_END = e == EDGE_UP_LEFT ? DIR_UP_LEFT : e == EDGE_UP_RIGHT ? DIR_UP_RIGHT : DIR_FORWARD;

      logic                      live;
      logic                      load;
      logic [REMAINING_BITS-1:0] weight_steps;
      logic [1:0]                steps;
      logic [REMAINING_BITS-1:0] remaining_q;
      logic [REMAINING_BITS-1:0] remaining_next;
      logic                      full_q;

      assign live = FORWARD ? forward_live : occupied;
      assign load = FORWARD ? forward_load : defect_load;
      assign weight_steps = FORWARD ? forward_steps : spatial_steps;
      assign steps = {1'b0, odd_q} + {1'b0, e != EDGE_BOUNDARY && near_odd[FAR_END]};

      always_comb begin
        remaining_next = remaining_q;
        if (load) begin
          remaining_next = weight_steps;
        end else if (grow && live && !full_q) begin
          remaining_next = steps_left(remaining_q, steps);
        end
      end

      always_ff @(posedge clk) begin
        remaining_q <= remaining_next;
        full_q <= live && remaining_next == '0;
      end

      assign edge_full[e] = full_q;
    end else begin : g_absent
      assign edge_full[e] = 1'b0;
    end
  end

  // links
  logic [DIRECTIONS:1] link;

  assign link[DIR_UP_LEFT] = edge_full[EDGE_UP_LEFT];
  assign link[DIR_UP_RIGHT] = edge_full[EDGE_UP_RIGHT];
  assign link[DIR_DOWN_LEFT] = down_left_full;
  assign link[DIR_DOWN_RIGHT] = down_right_full;
  assign link[DIR_BACK] = back_full;
  assign link[DIR_FORWARD] = edge_full[EDGE_FORWARD];

  // least root of seven, ties to the lower direction code
  logic [NODE_BITS-1:0] root_01;
  logic [NODE_BITS-1:0] root_23;
  logic [NODE_BITS-1:0] root_45;
  logic [NODE_BITS-1:0] root_0123;
  logic [NODE_BITS-1:0] root_456;
  logic [NODE_BITS-1:0] root_best;
  logic [2:0]           parent_01;
  logic [2:0]           parent_23;
  logic [2:0]           parent_45;
  logic [2:0]           parent_0123;
  logic [2:0]           parent_456;
  logic [2:0]           parent_best;
  logic                 valid_23;
  logic                 valid_45;
  logic                 valid_456;

  always_comb begin
    root_01 = root_q;
    parent_01 = 3'd0;
    if (link[1] && near_root[1] < root_q) begin
      root_01 = near_root[1];
      parent_01 = 3'd1;
    end

    valid_23 = link[2] || link[3];
    root_23 = near_root[2];
    parent_23 = 3'd2;
    if (link[3] && (!link[2] || near_root[3] < near_root[2])) begin
      root_23 = near_root[3];
      parent_23 = 3'd3;
    end

    valid_45 = link[4] || link[5];
    root_45 = near_root[4];
    parent_45 = 3'd4;
    if (link[5] && (!link[4] || near_root[5] < near_root[4])) begin
      root_45 = near_root[5];
      parent_45 = 3'd5;
    end

    root_0123 = root_01;
    parent_0123 = parent_01;
    if (valid_23 && root_23 < root_01) begin
      root_0123 = root_23;
      parent_0123 = parent_23;
    end

    valid_456 = valid_45 || link[6];
    root_456 = root_45;
    parent_456 = parent_45;
    if (link[6] && (!valid_45 || near_root[6] < root_45)) begin
      root_456 = near_root[6];
      parent_456 = 3'd6;
    end

    root_best = root_0123;
    parent_best = parent_0123;
    if (valid_456 && root_456 < root_0123) begin
      root_best = root_456;
      parent_best = parent_456;
    end
  end

  // parity, boundary and odd flag
  logic contact;
  logic parity_next;
  logic boundary_next;
  logic odd_next;
  logic moved;

  assign contact = edge_full[EDGE_BOUNDARY];
  assign parity_next = defect_q ^ (^(near_parity & near_child));
  assign boundary_next = contact | (|(near_boundary & near_child));
  assign moved = parent_best != 3'(DIR_SELF);

  always_comb begin
    odd_next = parity_q && !boundary_q;
    for (int d = 1; d <= DIRECTIONS; d++) begin
      if (parent_q == 3'(d)) begin
        odd_next = near_odd[d];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (restart) begin
      root_q <= NODE_BITS'(INDEX);
      parent_q <= 3'(DIR_SELF);
      parity_q <= defect_q;
      boundary_q <= contact;
      odd_q <= defect_q && !contact;
    end else if (update) begin
      if (moved) begin
        root_q <= root_best;
        parent_q <= parent_best;
      end
      parity_q <= parity_next;
      boundary_q <= boundary_next;
      odd_q <= odd_next;
    end
  end

  always_ff @(posedge clk) begin
    changed_q <= update && (moved || parity_next != parity_q || boundary_next != boundary_q || odd_next != odd_q);
  end

  // outputs
  for (genvar d = 1; d <= DIRECTIONS; d++) begin : g_parent
    assign parent_is[d] = parent_q == 3'(d);
  end

  assign root = root_q;
  assign parity = parity_q;
  assign boundary = boundary_q;
  assign odd = odd_q;
  assign up_left_full = edge_full[EDGE_UP_LEFT];
  assign up_right_full = edge_full[EDGE_UP_RIGHT];
  assign forward_full = edge_full[EDGE_FORWARD];
  assign changed = changed_q;
  assign defect = defect_q;
  assign match = defect_q && root_q == pair_root;

endmodule
