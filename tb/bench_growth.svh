  // growing nodes of the burst workload
  // The probe reads the tiles' node state by hierarchical names, which exist
  // only when the tiles are RTL. It is compiled only with BENCH_NODE_PROBE,
  // which the bench's own build defines and the sign-off builds do not.
  localparam int GROWTH_SLOTS = 3;
  localparam int GROWTH_NODES = 24 * GROWTH_SLOTS;

`ifdef BENCH_NODE_PROBE
  logic [7:0][GROWTH_NODES-1:0] node_growing;
  logic [7:0]                   tile_busy;
  logic [7:0]                   tile_flush_round;
  logic [7:0][GROWTH_NODES-1:0] tile_odd;

  // A node grows in a cycle of growth when its odd flag is set and one of
  // its live edges is not full, so that the edge takes the node's step.
  `define GROWTH_PROBE(TILE, T) \
    assign tile_busy[T] = TILE.st_busy; \
    assign tile_flush_round[T] = TILE.flush_round; \
    assign tile_odd[T] = TILE.odd; \
    for (genvar n = 0; n < GROWTH_NODES; n++) begin : g_growth_``T \
      localparam int S = n / 24; \
      localparam int A = n % 24; \
      localparam int BACK = tile_pkg::near_node(GROWTH_SLOTS, n, tile_pkg::DIR_BACK); \
      localparam int UP_LEFT = tile_pkg::near_node(GROWTH_SLOTS, n, tile_pkg::DIR_UP_LEFT); \
      localparam int UP_RIGHT = tile_pkg::near_node(GROWTH_SLOTS, n, tile_pkg::DIR_UP_RIGHT); \
      localparam int DOWN_LEFT = tile_pkg::near_node(GROWTH_SLOTS, n, tile_pkg::DIR_DOWN_LEFT); \
      localparam int DOWN_RIGHT = tile_pkg::near_node(GROWTH_SLOTS, n, tile_pkg::DIR_DOWN_RIGHT); \
      logic open_spatial; \
      logic open_boundary; \
      logic open_time; \
      assign open_spatial = (UP_LEFT >= 0 && !TILE.u_mesh.up_left_full[n]) \
                            || (UP_RIGHT >= 0 && !TILE.u_mesh.up_right_full[n]) \
                            || (DOWN_LEFT >= 0 && !TILE.u_mesh.up_right_full[DOWN_LEFT >= 0 ? DOWN_LEFT : 0]) \
                            || (DOWN_RIGHT >= 0 && !TILE.u_mesh.up_left_full[DOWN_RIGHT >= 0 ? DOWN_RIGHT : 0]); \
      if (tile_pkg::has_boundary(A)) begin : g_boundary \
        assign open_boundary = !TILE.u_mesh.g_slot[S].g_ancilla[A].u_node.edge_full[tile_pkg::EDGE_BOUNDARY]; \
      end else begin : g_no_boundary \
        assign open_boundary = 1'b0; \
      end \
      assign open_time = (TILE.forward_live[S] && !TILE.u_mesh.forward_full[n]) \
                         || (TILE.forward_live[BACK / 24] && !TILE.u_mesh.forward_full[BACK]); \
      assign node_growing[T][n] = TILE.grow && TILE.odd[n] \
                                  && ((TILE.occupied[S] && (open_spatial || open_boundary)) || open_time); \
    end

  `GROWTH_PROBE(dut.u_tile0, 0)
  `GROWTH_PROBE(dut.u_tile1, 1)
  `GROWTH_PROBE(dut.u_tile2, 2)
  `GROWTH_PROBE(dut.u_tile3, 3)
  `GROWTH_PROBE(dut.u_tile4, 4)
  `GROWTH_PROBE(dut.u_tile5, 5)
  `GROWTH_PROBE(dut.u_tile6, 6)
  `GROWTH_PROBE(dut.u_tile7, 7)

  // counts of rounds that began with a load, and the window that holds them
  bit     growth_armed = 0;
  longint growth_count [8];
  longint growth_first = -1;
  longint growth_last = -1;

  task automatic growth_clear();
    foreach (growth_count[t])
      growth_count[t] = 0;
    growth_first = -1;
    growth_last = -1;
    growth_armed = 1;
  endtask

  always @(negedge clk) begin
    if (growth_armed) begin
      for (int t = 0; t < 8; t++) begin
        if (tile_busy[t] && growth_first < 0)
          growth_first = core_cycle;
        if (tile_busy[t] && !tile_flush_round[t]) begin
          growth_last = core_cycle;
          growth_count[t] += $countones(node_growing[t]);
        end
      end
    end
  end
`endif

  // Growing node-cycles of each tile must equal the model's, and their share
  // of the window's node-cycles must reach the floor of the specification.
  localparam real GROWING_FLOOR_PCT = 10.77;

  task automatic report_growth();
`ifdef BENCH_NODE_PROBE
    string       path;
    logic [31:0] expected [8];
    longint      total = 0;
    longint      window;
    real         share;

    path = {case_root, "/", case_name, "/growth.hex"};
    if (data_lines(path) != 8) begin
      fail($sformatf("%s does not hold 8 words", path));
      return;
    end
    $readmemh(path, expected);
    for (int t = 0; t < 8; t++) begin
      check(growth_count[t] == expected[t],
            $sformatf("burst_workload: tile %0d grew %0d node-cycles, the model %0d", t, growth_count[t], expected[t]));
      total += growth_count[t];
    end
    window = growth_last - growth_first + 1;
    if (growth_first < 0 || window <= 0) begin
      fail("burst_workload: no tile was busy, so growing_node_pct has no window");
      return;
    end
    share = 100.0 * real'(total) / (8.0 * GROWTH_NODES * real'(window));
    note($sformatf("BENCH growth: %0d growing node-cycles in a window of %0d cycles", total, window));
    note($sformatf("FIGURE growing_node_pct %0.2f", share));
    check(share >= GROWING_FLOOR_PCT,
          $sformatf("burst_workload: growing_node_pct %0.2f is under the floor of %0.2f", share, GROWING_FLOOR_PCT));
`else
    note("BENCH NOTE growing_node_pct not measured: this build has no probe of the tiles' nodes, so its floor is not checked");
`endif
  endtask
