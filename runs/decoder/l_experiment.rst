L-shaped tile with its SRAM and collar in the notch
===================================================

The experiment placed one tile abstract (a stand-in of the planned 110 x 68 um L
with a 24 x 46 um notch, drawn with OVERLAP shapes and no obstruction over the
notch), its ``fakeram_256x64`` with a 2 um halo in the notch, and the collar's
standard cells in the strip between them, on a 160 x 100 um die, and then
legalized the collar cells. It was repeated with the top's own floorplan scripts
on the synthesized top with all eight tiles.

Outcome
-------

The L works only with an OVERLAP layer in the technology LEF, and only with rows,
taps and rails that the flow adds to the notch itself.

===============================================  ==========================  ==========================
step                                             kit technology LEF          OVERLAP layer enabled
===============================================  ==========================  ==========================
abstract read                                    ``ODB-0176 undefined        shapes kept
                                                 layer (OVERLAP)``, shapes
                                                 dropped
rows in the notch after ``tapcell``              0                           0
collar cells legalized (after own notch rows)    ``DPL-0017 cannot place     all 202 placed
                                                 instance``                  
``check_placement``                              fails                       ``DPL-0011 Padding check
                                                                             failed (1)``, the tile
===============================================  ==========================  ==========================

What follows in the flow:

- ``flow/decoder.mk`` makes a run-time copy of the kit's technology LEF with its
  commented OVERLAP layer enabled, and the flow reads that copy.
- ``notch_rows.tcl`` gives each notch's collar strip its own rows, copying the
  orientation of the core row at the same height, with a tap at each row's east
  end (a tap at the west end, next to the tile, lost its M2 to M5 vias to
  ``PDN-0195``).
- ``pdngen`` lays no followpin rails in rows inside a tile's bounding box. A
  macro grid over the tile or with a halo over the strip removes the core grid's
  M5 to M9 there (``PDN-0113 Cannot find shapes to connect to on M7``). The rails
  are drawn by ``pdn.tcl`` and joined to the M5 straps by a second ``pdngen``
  pass over the existing shapes, after which ``check_power_grid`` passes on both
  nets.
- On the real top, each collar (``g_memory[t].u_collar``, 475 cells after
  synthesis) goes into an exclusive region over a 3.19 x 39.8 um strip.

Open
----

- The padding check flags the tile itself once collar cells sit in its bounding
  box. Whether sign-off's placement check reports the same, and whether its
  macros check reports each SRAM as overlapping its tile, is seen only on a
  placed top; either would stand as a tool fault, with
  ``scripts/check_floorplan_top.tcl`` holding the SRAM, its halo and the collar
  cells to the notch.
- Global placement diverged (``GPL-0305``) on the stand-in netlist of the small
  experiment with or without the notch rows and region, so that divergence is
  not the notch's. On the real top, the first global placement at a target
  density of 0.55 stalled at an overflow of 0.52 with a rising penalty and was
  stopped; the top's free area is about 12,300 um2 for 5,750 um2 of cells
  (``GPL-0017``, ``GPL-0018``), and the run was repeated at 0.70.
- The notch is exactly the SRAM and its halos tall (46 um), which leaves the
  collar 39.8 um of rows; the collar's area against the strip is read from the
  first placement.
