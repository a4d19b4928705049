Global placement stall of the top
=================================

The first global placements of ``decoder`` never converged. At a target
density of 0.55 the overflow stopped at 0.52, and at 0.70 at 0.60, while the
density penalty rose without bound. Both ran on the stand-in tile abstract
(110 x 68 um) in a 486 x 170 um die with a 20 um spine and 10 um channels.

.. code-block:: text

   [INFO GPL-0016] Core area:                   81125.453 um^2
   [INFO GPL-0017] Fixed instances area:        68807.394 um^2
   [INFO GPL-0018] Movable instances area:       5755.070 um^2
         3770 |   0.5201 |  1.614073e+06 |   +0.22% |  9.26e+30 |        (density 0.55)
         2700 |   0.6021 |  1.429506e+06 |   +0.36% |  6.61e+16 |        (density 0.70)

Cause
-----

The placer saw 12,318 um² of free area (core less fixed instances), but the
rows outside the tiles and the collar strips hold 17,977 um². The difference
is the eight SRAMs (5,618 um²). Each SRAM sits in its tile's notch, inside
the tile's bounding box, and the placer takes a block as its bounding box, so
the notch area is counted twice as fixed. The bins under the SRAMs then hold
twice their area in fixed cells, and the overflow counts the excess over the
target density there, whatever the standard cells do. That floor is the
target density times the SRAM area over the movable area: 0.55 x 5,618 um²
over 5,755 to 5,920 um² of cells (before and after the placer's own repair)
gives 0.52 to 0.54, and the first run stopped at 0.520.

The cells themselves were spread. In the state where the placer reported an
overflow of 0.70, only 19 um² of the 5,514 um² of cells stood above 0.70 of
the row area, counted in 5 um bins, and the rising penalty had pushed cells
into the north and south margins, far from their logic. The notch regions
converged on their own (overflow below 0.10 by iteration 1,670).

On the same database, with no timing or routability mode:

=====================================  ==================  ===================
global placement at density 0.70       SRAMs as blocks     SRAMs hidden
=====================================  ==================  ===================
fixed instances area (``GPL-0017``)    68,807 um²          63,149 um²
overflow at iteration 0                1.599               0.939
end                                    0.688 at 2,130,     0.099 at 373,
                                       penalty 1.2e33,     converged
                                       stopped
=====================================  ==================  ===================

Fix
---

``flow/decoder/global_place_pre.tcl`` makes the SRAM master a cover cell
while global placement runs, which the placer skips, and
``global_place_post.tcl`` makes it a block again before the scan chains are
stitched and the database is written. The tile's bounding box alone keeps
the notch free of top cells.

The first run with the fix and the tile engineer's abstract (169.992 x
68.04 um, M1 to M6 obstructed) brought out three more faults, each fixed
before the run below:

- The routability mode's estimate spreads each net over its bounding box.
  Over a tile only M7 is free, and it is vertical, so every net whose box
  crosses a tile counted as overflow: ``Number of overflowed tiles: 246249
  (60.93%)`` in every routability iteration, with ``Inflated area:
  3507.729 um^2 (+58.36%)``. No inflation can relieve that, and the run was
  stopped after seven such iterations. ``GPL_ROUTABILITY_DRIVEN`` is now 0,
  and congestion is judged by the global router.
- ``scan_stitch.tcl`` used ``lsort -stable``, which Tcl 8.6 does not have
  (its ``lsort`` is a stable merge sort already).
- ``improve_placement`` stopped with ``DPL-0400 Unable to assign single height
  cell to segment``, and ``check_placement`` flagged each tile for padding:
  both cut their rows at the tiles' bounding boxes, which cover the notch
  rows and the collar cells in them. With the collar cells removed in a
  scratch session it ran (-5.9% HPWL). The tiles are now cover cells during
  detailed placement (``detail_place_pre.tcl``, ``detail_place_post.tcl``).
  No row lies under the L, so no cell can be legalized into a tile. A later
  netlist left one repair buffer 40 um inside a tile, beyond the legalizer's
  reach (``DPL-0036``), so ``DETAIL_PLACEMENT_ARGS`` allows up to half a tile.

Spine, channels and die
-----------------------

The converged placement of the experiment above was read for congestion
with the placer's own estimate (RUDY, in percent of the routing capacity).
Its high-fanout nets (``scan_en``, ``clk``) were still unbuffered, which
raises every figure somewhat.

=============================  ========  =========  =========
area                           mean      95th pct   max
=============================  ========  =========  =========
spine, 20 um                   60        103        154
spine, x = 125 to 150 um       87        131
spine centre rows (y 83-86)    90
channel 1 (AHB-Lite)           49        92
channels 2 and 3               42        65 to 69
=============================  ========  =========  =========

The spine held 4,390 um² of the 5,514 um² of cells, at 0.65 to 0.69 of its
row area from x = 25 to 300 um, so it was full to the target density over
half the die. Its hot spot is the register cluster of the fabric and shadow
weights with the weight unit. The 95th percentile of 131% falls to about
87% with 1.5 times the spine's tracks, so the spine is 30 um (29.97 um as
snapped to the rows). The channel that carries the AHB-Lite bus up from the
south edge reached 92%, so the channels take the specification's limit
less a snapping margin, 11.88 um. The target density is 0.60, since repair,
the clock tree and hold buffers add 7 to 16 points of utilization after
global placement.

The die follows from the tile's outline: 4 x 169.992 + 3 x 11.88 + 2 x 8 =
731.61 um wide and 2 x 68.04 + 30 + 2 x 7 = 180.08 um high.

=================================  ====================  ======================
figure                             before (stand-in)     after
=================================  ====================  ======================
tile outline                       110 x 68 um           169.992 x 68.04 um
die                                486 x 170 um          731.61 x 180.08 um
spine, channels                    20 um, 10 um          29.97 um, 11.88 um
free area seen by the placer       12,318 um²            32,716 um²
movable area at the start          5,755 um²             5,919 um²
target density                     0.55, 0.70            0.60
overflow at the end                0.520, 0.602,         0.100 at iteration
                                   stopped               375, converged
global placement time              over 25 min           3 min 56 s
=================================  ====================  ======================

Not checked here: the congestion of the new floorplan by the global router,
and the effect of the bounding-box workarounds on the clock tree step, whose
``detailed_placement`` still sees the tiles as blocks.
