Tile first sign-off
===================

The first routed tile (see the routing record) was run through the whole
sign-off by ``signoff run signoff/decoder_tile.toml --out
build/signoff/decoder_tile``. It took 17 minutes and closed with:

.. code-block:: text

   FAIL  rtl          4 of 5 items passed, 796 s
           fail registers: 1275 of 3492 registers' next states differ from the RTL: u_ctrl.count_q[0], u_ctrl.count_q[1], u_ctrl.cycle_q[0], u_ctrl.cycle_q[1], u_ctrl.cycle_q[2] and 1270 more
           note: 59 registers of the RTL have no partner: u_mesh.g_slot[0].g_ancilla[1].u_node.parent_q[0], ...
           note: 240 registers of the final netlist have no partner: u_ctrl._620_, u_ctrl._621_, u_ctrl.phase_q[3], u_ctrl.phase_q[4], u_mesh.g_slot[0].g_ancilla[10].u_node.parent_q[3] and 235 more
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for decoder_tile: run once with --record, and commit it
   SIGNOFF FAIL decoder_tile (not signed off): 25 passed; failed: rtl, record; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

Every layout and timing check passed: placement, grid, routing, drc, lvs,
power, ir, parasitics, corners, slack, clocks, electrical, sdc, constrained
and exceptions, and also the bench, gate-level simulation, equivalence and
mutants.

Diagnosis
---------

The netlist is right at its ports: the bench passed on it, and it was proved
equal to the synthesized netlist. What failed is the match of registers with
the RTL. Yosys's FSM pass had taken the phase register of ``tile_ctrl``
(``phase_q``, three bits) and the parent direction of each node
(``parent_q``) for state machines and recoded them, so ``phase_q[3]`` and
``phase_q[4]`` exist only in the netlist and ``parent_q[0]`` only in the
RTL. Registers of the same name then hold other codes, and every register
that reads them differs. The comparison in ``rtl/points.txt`` starts with
``u_ctrl`` and spreads through the mesh.

Fix
---

The synthesis hook ``flow/decoder_tile/synth_canonicalize.tcl`` marks every
wire with ``fsm_encoding "none"`` before synthesis, so that state registers
keep the RTL's encoding. The whole flow was run again from synthesis.

.. list-table::
   :header-rows: 1

   * - Synthesis
     - Cells
     - Flops
     - Area (um²)
   * - with recoding
     - 46,641
     - 3,564
     - 5,406.8
   * - without recoding
     - 46,037
     - 3,363
     - 5,340

``record`` needs a row in ``runs/signoff.csv``, which only a run with
``--record`` writes, so the run of the rebuilt tile is made with it.

Figures of this run
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func, SS / TT / FF (ps)
     - +34.3 / +253.2 / +316.3
   * - hold slack, func, SS / TT / FF (ps)
     - +45.5 / +28.1 / +15.9
   * - setup slack, shift, SS (ns)
     - +5.46
   * - clock latency / skew / port skew (ps)
     - 196.5 / 20.2 / 10.2
   * - clock-pin slew at TT (ps)
     - 31.3
   * - power, burst workload at SS (mW)
     - 4.91
   * - static drop (limit 0.6%)
     - 0.29% (1.86 mV)
   * - DRC markers beyond the stock rules
     - 0 (13,811 stock markers on 36 of 119 windows)
   * - cell area (um²), utilization
     - 5,916, 53.8%
