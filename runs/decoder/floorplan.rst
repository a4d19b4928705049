Top floorplan and power grid
============================

The first floorplan of ``decoder`` was built from the synthesized top
(``make top-floorplan``) on a stand-in tile abstract of the planned outline: a
110 x 68 um bounding box with a 24 x 46 um notch at the corner that faces the
spine, drawn as OVERLAP shapes. The tile engineer's abstract was not yet built,
so every figure here is an estimate to be repeated on it.

Floorplan
---------

The die follows from the tile outline (``DIE_AREA`` in ``flow/decoder/config.mk``):
four tile widths, three 10 um channels and 8 um at each side give 486 um, and two
tile heights, a 20 um spine and 7 um at top and bottom give 170 um.

========================  =====================================
item                      placed
========================  =====================================
die                       486 x 170 um, core inset 1.08 um
tile columns (x)          7.99, 127.98, 248.02, 368.01 um
upper row (X tiles)       y = 95.04 um, R0, notch at lower right
lower row (Z tiles)       y = 7.02 um, MX, notch at upper right
channels                  9.99 um
spine                     y = 75.0 to 95.0 um
SRAMs                     R0 above the spine, MX below, 2 um from
                          the notch's outer edges, pins to the west
collar strip              3.19 x 39.8 um per notch, 147 rows
========================  =====================================

The notch is read from the tile master's OVERLAP shapes, the tile id from the
tie cells on ``cfg_tile_id``, the SRAM of a tile by tracing ``wl_data[0]`` back,
and the collar as the hierarchy that drives the SRAM's inputs
(``g_memory[t].u_collar``, 475 cells each). The collar cells go into an exclusive
region over the strip between the tile's inner notch edge and the SRAM halo.

Two flow traps were met on the way:

- The kit's technology LEF has its OVERLAP layer commented out, so OpenROAD drops
  the abstract's OVERLAP shapes (``ODB-0176 undefined layer (OVERLAP)``) and the
  detailed placer then treats the whole bounding box as the tile
  (``DPL-0017 cannot place instance ...u_collar...``). The flow reads a run-time
  copy of the technology LEF with that layer enabled
  (``build/decoder/platform``, made by ``flow/decoder.mk``).
- ``tapcell`` cuts every row under a tile's bounding box, notch included, and
  ``pdngen`` lays no followpin rails in rows inside it. ``notch_rows.tcl`` adds
  the strip's rows with a tap at their east end, and ``pdn.tcl`` draws their M1
  and M2 rails and joins them to the M5 straps in a second ``pdngen`` pass over
  the existing shapes. ``check_power_grid`` then passes on VDD and VSS
  (``PSM-0040 All shapes on net VDD/VSS are connected``). The strip stops four
  rows short of the SRAM's ends, where the M5 straps over the notch end.

Power grid
----------

The grid is derived from the bump array down and does not change afterwards.

=====================  ==================================================
level                  straps
=====================  ==================================================
bumps                  50 um checkerboard, 10 x 4 centred on the die, first
                       at (18, 10) um; 20 VDD and 20 VSS, 16 um pads
M9 (vertical)          1.6 um, VDD and VSS alternating every 2.5 um,
                       5 um between straps of one net (ten per bump pitch)
M8 (horizontal)        as M9; V8 cut pitch 0.114 um
M7 (vertical)          0.544 um, one pair every 10 um; reaches the tiles'
                       M6 pins through V6 at 0.078 um cut pitch
M6, M5 (spine,         0.288 um every 4.32 um; 0.12 um every 2.16 um; M5
channels, notches)     also crosses each SRAM's M4 straps
M1, M2                 followpin rails, every row
=====================  ==================================================

A 16 um pad covers three straps of each net, and the bump lands on those of its
own (60 landing pieces per net, written as M9 pins and as the sign-off sources).
A rough estimate of the top's share: at an assumed 100 mW for the burst
workload, 1.25 times that is 198 mA, or 9.9 mA per VDD bump, each feeding about
4,100 um2. One net's M8 and M9 straps cover 32% of each layer at about
0.35 ohm a square, so the mesh acts as a sheet of about 1.1 ohm a square, and a
uniformly loaded cell of that area fed from a 16 um pad drops about
I R / 2 pi (ln(36 / 8) - 0.5) = 1.8 mV, or 0.3% of 0.63 V, against the top's
1.8%. The workload's power, the vias and the M7 step are not in this estimate;
the IR run itself is still to be done.
