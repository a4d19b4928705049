Tile rebuilt without state recoding
===================================

After the first sign-off failed ``rtl`` on recoded state registers, the
synthesis hook ``flow/decoder_tile/synth_canonicalize.tcl`` was added and
the tile was built again from synthesis to GDS in a fresh build folder by
``make tile-final TILE_BUILD=build/decoder_tile_nofsm TILE_CORES=8``, with
every other setting as in the clock tree and routing records. The build then
took the place of the first one under ``build/decoder_tile``.

Before the layout was finished, ``signoff run --only rtl,equiv`` on the new
floorplan database (scan flops swapped in) passed both checks:

.. code-block:: text

   PASS  rtl          6 of 6 items passed, 128 s
           note: not a full proof: 130 of 10255 compare points rest on 20000 random cycles (u_mesh.g_slot[0].g_ancilla[0].u_node.parent_q[0], ...)

Synthesis and placement
-----------------------

Without recoding, synthesis gave 46,037 cells, 3,363 flops and 5,340 um² of
cell area (46,641, 3,564 and 5,406.8 before). ``make tile-check`` passed
all eleven checks on the new floorplan and placement, at 57.1% of the rows
at the floorplan and four chains of 840 and 841 flops. Placement closed with
+106.8 ps of setup slack at SS (+71.9 ps before).

Clock tree and routing
----------------------

.. code-block:: text

   [INFO CTS-0018]     Created 168 clock buffers.
   [INFO CTS-0100]  Leaf buffers 141
   [INFO CTS-0102]  Path depth 4 - 5
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0046] Found 2063 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2267 hold buffers.

The global router again found no overflow (27.8% of the resources in use,
M2 at 53.7%), the repair added 27 hold buffers, and the flow printed
``global route: worst setup slack 49.9 ps, least to go on -20 ps`` before
detailed routing.

The router converged in seven iterations (15,390, 2,137, 1,554, 28, 2, 2
and 0 violations) in 32 minutes. The fill step placed 149,742 fillers, and
``flow/decoder_tile/gds_check.py`` passed on the GDS (V1 to V5 present,
121 ports labelled).

Sign-off
--------

``signoff run signoff/decoder_tile.toml --record --out
build/signoff/decoder_tile`` took 21 minutes and closed with:

.. code-block:: text

   PASS  rtl          6 of 6 items passed, 1076 s
   PASS  drc          3 of 3 items passed, 1084 s
           note: 13441 markers lie in 15 rules that stock blocks break too, and are not judged
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS decoder_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - After the tree
     - Signed off
   * - worst setup slack, func, SS (ps)
     - +89.4
     - +34.0
   * - worst hold slack, func, SS (ps)
     - +47.1
     - +48.9
   * - worst setup slack, func, FF (ps)
     - +320.5
     - +328.7
   * - worst hold slack, func, FF (ps)
     - +20.0
     - +17.0
   * - setup TNS at SS and FF (ps)
     - 0
     - 0
   * - worst setup slack, shift, SS (ns)
     -
     - +5.44
   * - clock latency, skew, port skew (ps)
     -
     - 191.4, 18.0, 8.8
   * - clock-pin slew at TT (ps)
     - 23.7
     - 28.0
   * - global routing overflow, router violations
     - 0
     - 0
   * - DRC markers beyond the stock rules
     -
     - 0
   * - cells (no fill or taps), cell area (um²)
     - 48,264 before hold repair
     - 49,415, 5,785.9
   * - utilization of the core
     -
     - 52.6%
   * - power, burst workload at SS (mW)
     -
     - 4.67 (0.27 leakage)
   * - static drop over the M6 pins (limit 0.6%)
     -
     - 0.29% (1.86 mV)

The hold figures at FF are those of a session with one corner loaded; the
20 ps repair margin keeps about 17 ps against the 4 to 6 ps that flat timing
took from the tile. The first run's ``record`` error is met by the recorded
row. The abstract and the slow, fast and typical views were then written from
the final database by ``make tile-abstract``; at SS the clock-to-output of
``pr_valid`` is about 401 ps and at FF about 228 ps, with the routed tree's
insertion delay in both.

Project checks
--------------

On the final netlist that sign-off wrote (``layout/final.v``):

.. code-block:: text

   VT SHARE PASS: SLVT 0.00% of cells, limit 28%
   SCAN chain 0: 840 flops, 102 bits compared, 0 wrong
   SCAN chain 1: 841 flops, 101 bits compared, 0 wrong
   SCAN chain 2: 841 flops, 101 bits compared, 0 wrong
   SCAN chain 3: 841 flops, 101 bits compared, 0 wrong
   SCAN SHIFT PASS

``make scan-shift`` then stopped on its second half, the chains of the top,
because the top has no final netlist yet
(``scan_shift: missing build/signoff/decoder/layout/final.v``).

Not checked
-----------

Flat timing across both levels, which needs the top's routed netlist. The
DRC deck ran on 36 of the 119 windows of the die.
