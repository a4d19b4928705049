Burst workload at its heaviest: power and IR drop on the existing layouts
=========================================================================

Workload
--------

In the old burst workload every ancilla had a defect in every round. Only
the newest slot grew, and only for about 15 steps, until its time-like
edges filled and joined it to the older slots' even clusters. The new
workload (the specification, Burst workload) repeats three rounds: one in
which every ancilla but 0, 5, 10 and 19 flips, with confident readout
(time-like weight 117), then two quiet rounds with LLR magnitude 4
(time-like weight 1). Spatial weights are 255 and the calibrated weights
keep their reset value of 255. 150 rounds follow the lead-in, enough to
fill the rings with ``ro_valid`` held high. Each defect round finds the
other two slots loaded by quiet rounds, with edges that have not grown,
and grows 60 nodes at once for 14 of its 32 steps.

The testbench's own build counts growing nodes with a probe of the tiles'
node state and compares each tile's count with the reference model. The
probe is compiled only with ``BENCH_NODE_PROBE``. The sign-off builds leave
it out, because their bench may not reach inside the design, and their
burst run prints a note instead of the figure.

.. code-block:: text

   BENCH growth: 698704 growing node-cycles in a window of 10090 cycles
   FIGURE growing_node_pct 12.02
   FIGURE accept_cycles 24
   FIGURE round_cycles 137

The model gives the same 87,338 growing node-cycles for each tile, 12.85%
of the tiles' busy node-cycles. The floor that the specification derives
and the bench asserts is 10.77%. The old workload measures 4.31% in the
same build and fails that floor, as do a case too short to fill the rings
(``ro_ready`` never held low) and a case whose model count for tile 3 is
one too high.

Power and IR drop
-----------------

Layouts: the tile built from commit 0191ccb (build/decoder_tile) and the
top K43 from commit c7ffea4 (build/decoder), grid unchanged. Workload and
bench: commit cd4f98e. Runs:

.. code-block:: text

   signoff run signoff/decoder_tile.toml -j 3 --only bench,power,ir --out .../signoff_tile
   signoff run signoff/decoder.toml -j 3 --only bench,power,ir --out .../signoff_top
   signoff run signoff/decoder_tile.toml -j 3 --out .../signoff_tile_whole
   signoff run signoff/decoder.toml -j 3 --only bench,power,ir --out .../signoff_top_tiles

The top counts each tile with the power of the tile's best whole run on its
GDS. The first top run found only build/signoff/decoder_tile and counted
each tile at the old 4.683 mW:

.. code-block:: text

   note: each decoder_tile counts with the 4.683 mW of its own run
   power total 87.4 mW on the run test=burst_workload, mode func, corner SS

A whole tile run with the new workload was therefore made beside it (27
checks pass, record fails only on ``bench_round_cycles`` 137 against the
recorded 147), and the second top run took its figure:

.. code-block:: text

   note: each decoder_tile counts with the 4.743 mW of its own run
   power total 87.88 mW on the run test=burst_workload, mode func, corner SS
   ir drop/VDD 1.4273 % (at most 1.8), 8.99 mV at g_memory[7].u_sram/u_macro (713.222, 51.336)
   ir drop/VSS 1.5002 % (at most 1.8), 9.45 mV at g_memory[6].u_sram/u_macro (713.222, 137.328)
   tile: ir drop/VDD 0.26905 % (at most 0.6), 1.7 mV at u_mesh/g_slot[2].g_ancilla[15].u_node/...remaining_q[0]
   tile: ir drop/VSS 0.24016 % (at most 0.6), 1.51 mV at clkbuf_leaf_83_clk (149.31, 47.52)

.. list-table::
   :header-rows: 1

   * - Figure
     - Old workload
     - New workload
   * - ``growing_node_pct``
     - 4.31%
     - 12.02%
   * - ``round_cycles``
     - 147
     - 137
   * - tile power
     - 4.6825 mW
     - 4.7426 mW
   * - tile IR drop, VDD and VSS
     - 0.259%, 0.230%
     - 0.269%, 0.240%
   * - top power, tiles at their own run
     - 87.539 mW
     - 87.884 mW
   * - top IR drop, VDD and VSS
     - 1.428%, 1.501%
     - 1.427%, 1.500%

Power rises by 1.3% in the tile and 0.4% at the top. Most of the tile's
power is its clock tree and registers, which the workload barely changes,
and the top's figure is mostly the eight tiles and the SRAMs at 3 mW each.
The top's worst drop stays at the SRAMs of column 3, where the tiles'
share of the current changes little.

IR maps
-------

``scripts/ir_maps.py`` with ``--top-out`` on the second top run,
``--tile-out`` on the whole tile run, ``--placement`` on K43's final
database and ``--out`` in a folder of its own (runs/decoder/ir is
unchanged). The sum is the top run's drop at the tile's supply pins and
the tile run's own drop:

.. list-table::
   :header-rows: 1

   * - Instance
     - VDD before
     - VDD after
     - VSS before
     - VSS after
   * - u_tile0
     - 1.13%
     - 1.15%
     - 0.85%
     - 0.87%
   * - u_tile1
     - 1.12%
     - 1.14%
     - 0.87%
     - 0.88%
   * - u_tile2
     - 1.08%
     - 1.10%
     - 0.79%
     - 0.81%
   * - u_tile3
     - 1.14%
     - 1.17%
     - 0.83%
     - 0.85%
   * - u_tile4
     - 0.95%
     - 0.97%
     - 1.14%
     - 1.16%
   * - u_tile5
     - 1.08%
     - 1.10%
     - 1.11%
     - 1.13%
   * - u_tile6
     - 0.84%
     - 0.86%
     - 1.25%
     - 1.27%
   * - u_tile7
     - 0.89%
     - 0.90%
     - 1.24%
     - 1.26%

The worst placement reaches 1.17% on VDD and 1.27% on VSS, against 2.4% at
the workload's power (3% at 1.25 times), so every placement meets the
limit with the grid unchanged.

Not run
-------

The top's whole sign-off was not repeated with the new workload, only its
bench, power and ir. Gatesim, coverage and mutants ran with the new
workload at the tile level only, in the whole tile run. The figure
``growing_node_pct`` was measured on the RTL alone, because the probe
cannot name the nodes of a netlist. runs/decoder/ir and runs/signoff.csv
were not rewritten.
