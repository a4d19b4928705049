First release build (bed2088)
=============================

The first attempt at the release 1.0 build. Its build from a clean checkout
with an empty build folder signs off the tile, and the top fails one clock
pin's slew beside the two tool items. This record gives what was run, what
it measured and what failed. Release 1.0 was then built again at d1f43e0,
with the clock split fixed (runs/release_1_0.rst).

Runs
----

1. ``make signoff`` at commit 96ac41e, from a fresh clone with an empty
   build folder, 14 threads for both flows (05:59 to 09:02 UTC, stopped
   then). The tile was built to GDS and its views (36.5 min), signed off
   (10 min, SIGNOFF PASS), and the top was built to GDS (2 h 16 min). Its
   threshold-voltage stage ended its 6 rounds with one endpoint at -0.80 ps
   hold at FF (``u_weight_unit/g_lane[1].u_lane/cal_q[7]``), which the
   stage's own timing reads as sign-off does (K44: 4.27 ps there, 4.272 ps
   at sign-off), so the run was stopped at the top's sign-off.
2. Commit bed2088 gives that stage 16 rounds. ``make signoff`` at bed2088
   in the same build folder (09:05 to 10:52 UTC) re-ran only what its
   inputs changed by content: the tile's sign-off (8 min), the top's
   threshold-voltage stage (5.5 min) and final stage (7 min), the top's
   sign-off (28.5 min) and every project check (58 min). Everything before
   the threshold-voltage stage is therefore the clean build of 96ac41e,
   whose inputs bed2088 leaves unchanged. Both sign-off runs wrote
   runs/signoff.csv (``--record``).
3. ``signoff run ... --release`` on the tile at bed2088, and on the top at
   bed2088 (below).

Closing lines
-------------

.. code-block:: text

   SIGNOFF PASS decoder_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL decoder (not signed off): 26 passed; failed: clocks; open: placement, macros; not applicable: frozen, antenna, rebuilt, faults, record
   FAIL  clocks       30 of 33 items passed, 1449 s
           fail slew/func/TT: 69.968 ps (at most 60), u_cfg_shadow/shadow_spatial[50]$_DFF_P_/CLK; 1 of 8618 pins over

The ``--release`` runs at bed2088:

.. code-block:: text

   SIGNOFF PASS decoder_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF FAIL decoder (not signed off): 27 passed; failed: placement, macros, clocks; not applicable: frozen, antenna, rebuilt, faults

The release bars hold the top open on the two tool items (placement and
macros, which ``--release`` fails as open items) and on the clock slew.

Figures against the last recorded builds
----------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile, 0191ccb (cd4f98e)
     - Tile, release build
     - Top, K44
     - Top, release build
   * - setup at SS (ps)
     - +30.755
     - +30.907
     - +15.57
     - +10.428
   * - hold at FF (ps), hierarchical
     - +17.033
     - +17.546
     - +4.272
     - +3.004
   * - flat hold at FF (ps), func / shift / mbist
     - -
     - -
     - -7.1 / -7.1 / -7.1
     - +3.0 / +3.0 / +3.0
   * - power (mW)
     - 4.7426
     - 4.7434
     - 87.974
     - 87.973
   * - IR drop VDD / VSS
     - 0.27% / 0.24%
     - 0.27% / 0.24%
     - 1.43% / 1.50%
     - 1.43% / 1.50%
   * - cell area (um2)
     - 5,788.6
     - 5,790.3
     - 7,058.7
     - 7,052.9
   * - clock slew at TT (ps)
     - 29.7
     - 30.3
     - 43.5
     - 70.0 (fails)
   * - port register skew at SS (ps)
     - 12.5
     - 11.4
     - 47.4
     - 50.6
   * - hold buffers (tree stage, global route, ECO)
     - -
     - -
     - 830, 514, 163
     - 845, 467, 255
   * - wire length (um)
     - 220,778
     - 220,818
     - 608,822
     - 607,254

Detailed routes ended with no violation at both levels (top: 48 min 43 s
on 14 threads, peak 20.4 GB). The top's global route had no overflow, with
setup +1.9 ps and hold +7.4 ps in the flow's view.

Project checks (``make checks``)
--------------------------------

All pass: the four-state reset check (447 samples, 0 unknown), SLVT share
(tile 0.01%, top 22.76%), scan shift through every chain of both levels,
flat timing in func, shift and mbist at SS and FF (worst hold +3.0 ps at
FF, worst setup +10.4 ps at SS), the IR maps of the eight placements (at
most 1.16% on VDD and 1.27% on VSS with the tile's drop added,
runs/decoder/ir), the MBIST simulation of the final netlists (status
``0000000001`` with good SRAMs, ``0010000011`` with a stuck cell in SRAM 5),
the floorplan check (50,666 checks, and it fails on the copy with a cell
moved onto an L) and the tile clock pins (13.7 ps at TT against 60; SRAMs
up to 34.4 ps and tile registers up to 32.2 ps before their registers at
TT, 40.3 and 46.3 ps at SS).

Flat and hierarchical hold now agree on paths out of the tiles: the worst
hold is +3.0 ps flat and +3.004 ps hierarchical, both at the endpoint that
the threshold-voltage stage aimed at 3 ps (runs/decoder/tile_view_loads.rst).

What failed or went unchecked
-----------------------------

- Top clock slew: one register clock pin at 69.968 ps at TT against 60 ps.
  The timing ECO split ``cts_clksplit_net_8`` (12 shadow registers) at the
  median along x, which left ``u_cfg_shadow/shadow_spatial[50]`` 82 um from
  the five registers that stayed with the driver (21.5 ps of wire at TT).
  ``flow/decoder/clock_split.tcl`` now cuts where the wider part spans the
  least, which puts such a register on a buffer of its own; this change has
  not been through a build. The item stands in signoff/pending.
- Placement and macros stay open as tool items at the top, with the same
  failing items as before (8 tiles in padding, 19,401 bounding-box
  overlaps); the project's floorplan check passes.
- The hand-off views (``make views``) were not rebuilt from this build,
  and doc/integration.rst still quotes K43's figures.
- The build is not fully clean: step 2 re-ran from the threshold-voltage
  stage in the clean build's folder.
