K44: clock structure at its causes, and M7 over the tiles
========================================================

K44 takes K43's placement (synthesis to detailed placement unchanged, flow at
commit d5f3de4) through the tree stage, the route, the timing ECO, the
threshold-voltage stage and the final stage with the flow of commit ae19af8
(tree stage, route and ECO) and 3cceb66 (threshold-voltage stage), on 8
threads for the tree and the route and 10 to 12 after. The tile is the build
of commit 0191ccb with its sign-off run at commit cd4f98e (new burst
workload). Every figure below is from this run unless marked K43.

Changes
-------

- Tile clock pins. On K43 each macro leaf of the tree drove two tiles' clock
  pins 180 um apart, and the pins read 84 to 111 ps of slew at TT. Each pin
  now has a buffer of its own in the spine row against the pin, on the leaf
  net that the tree gave it (``flow/decoder/post_cts.tcl``). A tile that the
  estimate puts more than half a stage early gets a second stage; none did.
- SRAM clocks. K43's SRAM clock buffer hung on the level-4 net up to 110 um
  from its driver, so the SRAM was clocked up to 32 ps after the mean of its
  write and read registers at SS, and 1,304 of 2,536 hold buffers stood on
  SRAM inputs. A copy of the level-4 buffer now stands beside it and drives
  only the wire to the SRAM's buffer in the notch strip.
- Scan chains. The restitch now runs after the tree stage's clock splits and
  shares each clock's flops out among its chains by whole leaf clusters.
- M7 over the tiles (runs/decoder/m7_over_tiles.rst): the global router gets
  M8 at no capacity on top.
- Threshold-voltage stage: a hold miss whose path has no cell left to swap
  gets its capturing leaf buffer one flavour faster (below).

Tree stage and global route
---------------------------

At the tree stage hold repair found 541 endpoints (K43 921) and inserted
830 hold buffers (K43 2,050), 168 of them before SRAM inputs (K43 1,225).
The tile pins read 18.5 ps of slew on the estimate, and each tile's
registers 7.6 to 9.9 ps after the top's mean.

The first global route, without the M7 change, stopped after the stage's
repair with one route cell over capacity (capacity 19, usage 20) in the
fabric register file (``GRT-0116``). With M8 at no capacity on top, M7 took
24,994 units of demand against 15,065, the route passed with no overflow,
and the stage's repair met setup (+6.5 ps) and left hold at +10.0 ps with
514 more hold buffers (K43 313).

.. code-block:: text

   M7             1666725         24994            1.50%             0 /  0 /  0
   M8                   0             0            0.00%             0 /  0 /  0
   [INFO RSZ-0032] Inserted 514 hold buffers.

Detailed route, ECO and threshold-voltage stage
-----------------------------------------------

The detailed route ended with no violation after 1 h 17 min on 8 threads
(peak 19.2 GB): 608,436 um of wire and 560,222 vias (K43 619,040 um). The
timing ECO split 46 clock nets (K43 29), added 94 slew and 163 hold buffers
and routed again with no marker, and left setup +15.57 ps and hold
-10.82 ps. The threshold-voltage stage swapped 4 data-path cells and
stopped at -1.05 ps on one endpoint whose path was RVT throughout:

.. code-block:: text

   eco_vt_hold: round 2, g_memory[1].u_ring/round_number[4]$_DFFE_PP_/D at -1.05 ps: no cell on its path left to swap

Whole sign-off on that database (``signoff run signoff/decoder.toml
--record``, commit cd4f98e): SIGNOFF FAIL on slack alone, hold -1.046 ps at
FF in every mode on that endpoint, with placement and macros open as the
known tool items and 26 checks passing (clocks, electrical, drc, lvs, ir,
power among them).

The capture clock of that register comes through a leaf buffer whose wire
from its level-4 driver takes about 90 ps at FF. The stage now swaps such a
leaf buffer one flavour faster when no data-path cell is left, and keeps the
swap only where the worst hold of the design improves and the leaf's
registers keep 25 ps of setup. Run again on the ECO's database:

.. code-block:: text

   eco_vt_hold: round 2, g_memory[1].u_ring/round_number[4]$_DFFE_PP_/D at -1.05 ps: leaf clkbuf_leaf_37_clk_regs BUFx12_ASAP7_75t_L to BUFx12_ASAP7_75t_SL (worst hold -1.05 to 4.27 ps, least setup on the leaf 52.919224 ps)
   eco_vt_hold before: worst setup 15.57 ps, worst hold 4.27 ps

Before and after
----------------

Hold figures at FF; hierarchical is the sign-off run, flat is
``make flat-timing``. The SRAM and tile arrivals are ``make clock-pins``:
the SRAM's clock against the mean of its write and read registers, and the
tile's registers (pin plus the timing view's insertion) against the top's
registers, at SS.

.. list-table::
   :header-rows: 1

   * - Figure
     - K43
     - K44
   * - hold buffers (tree, global route, ECO)
     - 2,536 (2,050, 313, 173)
     - 1,507 (830, 514, 163)
   * - hold buffers before SRAM inputs, scan inputs, other registers
     - 1,304, 314, 833
     - 199, 280, 995
   * - scan hops between clock nets (of 8,548), buffers on them
     - 779, 576
     - 569, 521
   * - hold swaps
     - 1
     - 4, then 5 with the leaf swap
   * - worst hold, hierarchical
     - +3.832 ps
     - -1.046 ps before the leaf swap, +4.272 ps after it
   * - worst hold, flat
     - +0.4 ps
     - -7.1 ps (func, before the leaf swap)
   * - tile clock pin slew at TT
     - 84 to 111 ps
     - 12.1 to 14.7 ps
   * - SRAM clock against its registers at SS
     - +1.5 to +31.7 ps
     - -14.8 to -51.9 ps
   * - tile registers against the top's at SS
     - -42.4 to -4.3 ps
     - -43.0 to +27.8 ps
   * - setup at SS
     - +14.949 ps
     - +15.57 ps
   * - clock slew at TT, port skew at SS
     - 46.214 ps, 50.23 ps
     - 43.535 ps, 47.3 ps
   * - cell area
     - 7,119.6 um2
     - 7,058.7 um2
   * - power, burst workload
     - 87.539 mW (old workload)
     - 87.97 mW (heaviest workload)
   * - IR drop, whole top (sign-off)
     - 1.50%
     - 1.50%
   * - IR maps, worst placement with the tile's drop
     - 1.14% VDD, 1.25% VSS
     - 1.17% VDD, 1.27% VSS

Findings
--------

The SRAM branch removed most of the hold buffers before SRAM inputs, and
the SRAMs are now clocked before their registers' mean rather than after
it, by up to 52 ps at SS. The tile pins' slew is well inside the limit.
The tiles, balanced within 10 ps on the tree stage's estimate, came out of
the route 28 ps late (west columns) to 43 ps early (east columns) at SS:
the macro tree's east and west branches are routed unlike the estimate.

The flat hold miss of -7.1 ps runs from a register in ``u_tile4`` (an east
tile, clocked early) to the pair slice beside it, whose leaf wire takes
107 ps at FF; hierarchical timing reads that path about 8 ps better. The
register leaves whose wire from their level-4 driver takes 90 to 107 ps at
FF (leaf 37 and leaf 115 here) are one cause of both remaining misses.

Sign-off after the leaf swap
----------------------------

The stage's new step was run on K44's ECO database and the final stage
again (commit 3cceb66). The whole sign-off of that layout (``signoff run
signoff/decoder.toml --record``, commit 3cceb66) ends in SIGNOFF OPEN: 27
checks pass, slack with setup +15.57 ps at SS and hold +4.272 ps at FF in
every mode, and only placement and macros are open, as the known tool
items.

.. code-block:: text

   SIGNOFF OPEN decoder (not signed off): 27 passed; open: placement, macros; not applicable: frozen, antenna, rebuilt, faults, record

Flat timing on it (``make flat-timing``) still misses hold at FF by 7.1 ps
in every mode on the path from ``u_tile4``, which the swap does not touch;
it stands in signoff/pending. The clock pin check and the SLVT share were
run again on it (unchanged figures, SLVT 22.88%). The four-state check, the
scan shift, the MBIST simulation, the IR maps and the floorplan check ran
only on the layout before the swap, which differs in one cell's flavour.
