Release 1.0 build
=================

Release 1.0 is the build of commit d1f43e0 from a clean checkout with an
empty build folder. The tile is signed off. The top is open only on the two
tool items, so it is not signed off. This record gives what was run, what
it measured and what failed.

Runs
----

1. ``make signoff`` at commit d1f43e0, from a fresh clone with an empty
   build folder, 14 threads for both flows, 12:38 to 16:55 UTC:

   - the tile to GDS and its views, 12:38 to 13:07 (29 min);
   - the tile's sign-off run, 13:07 to 13:15 (7.5 min): SIGNOFF PASS;
   - the top to GDS, 13:15 to 15:27 (2 h 12.5 min). Detailed route took
     49 min, and the timing ECO with its route 50 min;
   - the top's sign-off run, 15:27 to 15:57 (30 min);
   - every project check, 15:57 to 16:55.

   The top's sign-off run failed only on the clock slew pending row. The
   row had been written for the earlier build's miss (70.0 ps at TT), and
   this build's worst clock pin reads 42.995 ps against 60 ps, so the
   command asked for the row to be removed.
2. Commit aaedeb4 removes the row, and commit c12149c names this build in
   the two tool rows. Neither changes a file that the flows read (aaedeb4
   also makes the views' MANIFEST list the files that the checkout shows
   as changed). At
   c12149c, in the same build folder:

   - ``signoff run signoff/decoder.toml --release`` (16:18 to 16:51),
     beside the project checks of step 1;
   - ``signoff run signoff/decoder.toml --record`` again (16:59 to
     17:27), after the checks. It read the same final database and
     exported the same netlist as step 1 (SHA-256). Its SPEF files carry
     a new writing date, so their hashes differ; every figure of its
     report but the RTL simulation's run time is the same as step 1's.
3. ``signoff run signoff/decoder_tile.toml --release`` at d1f43e0
   (13:19 to 13:27), beside the top's synthesis and placement.
4. ``make views`` at c12149c (17:31 to 17:33), from the databases that
   the sign-off runs judged: 25 views, listed in ``build/views/MANIFEST``.

Closing lines
-------------

.. code-block:: text

   SIGNOFF PASS decoder_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL decoder (not signed off): 26 passed; failed: clocks; open: placement, macros; not applicable: frozen, antenna, rebuilt, faults, record
   FAIL  clocks       33 of 34 items passed, 1313 s
           fail pending/slew/*: nothing fails under the pending row decoder:clocks:slew/*: remove the row

The top's sign-off run again at c12149c:

.. code-block:: text

   SIGNOFF OPEN decoder (not signed off): 27 passed; open: placement, macros; not applicable: frozen, antenna, rebuilt, faults, record

The ``--release`` runs:

.. code-block:: text

   SIGNOFF PASS decoder_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF FAIL decoder (not signed off): 28 passed; failed: placement, macros; not applicable: frozen, antenna, rebuilt, faults

The release bars hold the top open on the two tool items alone, which
``--release`` counts as failures: the command takes each tile as its
bounding box, so the cells and SRAMs in the notches fail its padding and
overlap tests.

Figures against the last recorded build
---------------------------------------

The last recorded build is the clean build of 96ac41e with its
threshold-voltage stage and sign-off runs again at bed2088
(runs/release_build_bed2088.rst). The tile's
inputs are the same in both builds, and its figures are the same to the
last digit.

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile
     - Top, bed2088 build
     - Top, release build
   * - setup at SS (ps)
     - +30.907
     - +10.428
     - +0.447
   * - hold at FF (ps), hierarchical
     - +17.546
     - +3.004
     - +3.358
   * - flat timing at FF, hold (ps), func / shift / mbist
     - -
     - +3.0 / +3.0 / +3.0
     - +3.0 / +3.0 / +3.0
   * - flat timing at SS, setup (ps), func / shift / mbist
     - -
     - +10.4 at worst over the three
     - +0.4 / +66.9 / +0.4
   * - power (mW)
     - 4.7434
     - 87.973
     - 87.967
   * - IR drop VDD / VSS
     - 0.27% / 0.24%
     - 1.43% / 1.50%
     - 1.43% / 1.50%
   * - IR maps, worst of eight placements, VDD / VSS
     - -
     - 1.16% / 1.27%
     - 1.16% / 1.27%
   * - cell area (um2)
     - 5,790.3
     - 7,052.9
     - 7,049.7
   * - clock slew at TT (ps), as sign-off counts it
     - 30.3
     - 70.0 (fails)
     - 43.0
   * - slew at the tiles' clock pins at TT (ps)
     - -
     - 13.7
     - 14.1
   * - port register skew at SS (ps), clk / hclk
     - 11.4 / -
     - 50.6 / 36.8
     - 50.6 / 60.4
   * - clock skew (ps)
     - 22.0
     - 107.9
     - 117.3
   * - hold buffers (tree stage, global route, ECO)
     - -
     - 845, 467, 255
     - 824, 765, 172
   * - clock nets split (tree stage, ECO)
     - -
     - 18, 28
     - 18, 25
   * - wire length (um)
     - 220,818
     - 607,254
     - 609,605
   * - wire on M7 (um)
     - -
     - 14,423
     - 15,486

The clock split now cuts where the wider part spans the least. In the ECO
it put 1 or 2 registers on their own buffer in 6 of its 25 splits, where the
cut at the median would have moved half the sinks. No clock pin is over 60
ps at TT; the worst is ``u_ahb_regs/g_cal[25].value[11]`` at 42.995 ps.

Detailed routes ended with no violation at both levels (top: 47 min 5 s
on 14 threads, peak 20.4 GB). The top's global route had no overflow, with
setup +1.84 ps in the flow's view. The threshold-voltage stage began at
-1.83 ps hold and ended after 2 rounds, 8 cells swapped, at +3.36 ps,
which the sign-off run reads as +3.358 ps.

Project checks (``make checks``)
--------------------------------

All pass (15:57 to 16:55):

- four-state reset check: pass on the RTL and on both netlists;
- SLVT share: tile 0.01%, top 22.83% (limit 28%);
- scan shift through every chain of both levels: the tile's four chains,
  then all 40 of the top (chains 32 to 36 of 1,314 to 1,335 flops, 37 to 39
  of 639 to 649), 0 wrong bits;
- flat timing in func, shift and mbist at SS and FF: worst hold +3.0 ps at
  FF in every mode, worst setup +0.4 ps at SS in func and mbist, +66.9 ps
  in shift;
- IR maps of the eight placements, with the tile's own drop added: at most
  1.16% on VDD (``u_tile3``) and 1.27% on VSS (``u_tile6``),
  runs/decoder/ir;
- MBIST simulation of the final netlists: status ``0000000001`` with good
  SRAMs, and ``0010000011`` with a stuck cell in SRAM 5 (word ``ff``, bit
  8), which the run finds;
- floorplan check: 50,650 checks pass, and the check fails on the copy with
  a cell moved onto an L;
- tile clock pins: at most 14.1 ps at TT (19.8 ps at SS, 11.7 ps at FF)
  against 60 ps.

The clock pin check also reports where the tiles' registers fall against
the top's mean arrival. At TT they run from -29.6 ps (``u_tile4``) to
+66.7 ps (``u_tile2``), and at SS from -42.6 to +66.1 ps; the first release
build had them from -32.2 to +16.7 ps at TT. The tree stage, on the
placement estimate, put every tile within 8.1 ps of the mean in both
builds. Tiles 0 to 3 are late because of one routed net:
``clknet_1_0_1_clk``, from ``clkbuf_1_0_1_clk`` to ``clkbuf_leaf_0_clk``
and ``clkbuf_leaf_5_clk``, the two buffers that drive the pin buffers of
those tiles. It came out of the ECO's route at 217.5 um, 85.9 um on M4 and
105.7 um on M5 with 100 vias, against 182.3 um, 80.3 um of it on M6, with
47 vias in the first release build. The stage through ``clkbuf_leaf_0_clk``
takes 115.3 ps at TT against 82.4 ps. Timing passes at both levels with
these arrivals. The flow lets every clock net take M4 to M7; holding the
tile branches to M6 and M7 is the next step, and has not been built.

CI
--

``.ci/run`` passed on commit c12149c from a fresh clone with an empty HOME
(rc 0, 1,058 s). The commit that records this build changes only records
and documents.

What failed or went unchecked
-----------------------------

- Placement and macros stay open as tool items at the top, with the same
  failing items as in every earlier build (8 tiles in padding, 19,401
  bounding-box overlaps); the project's floorplan check stands in and
  passes. The top is therefore not signed off.
- The top's setup margin at SS is +0.447 ps hierarchical and +0.4 ps flat,
  on ``u_readout_if/beat_patch[1]`` to
  ``u_weight_unit/g_lane[5].u_lane/cal_q[2]``. It passes, but leaves no
  room; the earlier build had +10.4 ps. The timing ECO repairs setup to a
  margin of 0, and this build's route and clock splits came out 10 ps
  worse on this path.
- The port register skew of ``hclk`` rose from 36.8 to 60.4 ps at SS
  (limit 250).
- The release build is a clean build at d1f43e0, but the top's sign-off
  run that the record keeps was run again at c12149c (step 2), because the
  first one failed on the stale pending row.
