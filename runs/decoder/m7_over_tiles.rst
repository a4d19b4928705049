M7 over the tiles in the top's global route
===========================================

The top routes its signals on M2 to M7, and the specification lets M7 cross
the tiles, whose abstract obstructs M1 to M6. The global router nevertheless
gave no M7 capacity over any tile, so every south-edge net had to take a
channel or a die end. A probe on K43's placed database
(``flow/decoder/m7_probe.tcl``) measures the router's M7 capacity over the
tiles by removing it region by region with region adjustments of 1.0 and
reading the drop of the die's M7 total in the router's resources table.

Cause
-----

The router copies a block's obstruction on the layer just under its top
routing layer onto the top layer. The tile's M6 obstruction is directly
under M7, so each tile lost M7 as well. The router's source is not at hand,
so the rule comes from the variants below. Each is a global route on the
placed database, after which the router was asked, at 9,024 points on a 1 um
grid inside each tile's main part, whether the M7 route cell there has
capacity left. The table gives the count of ``u_tile0``, and where one
variant shows 0 every tile does:

.. list-table::
   :header-rows: 1

   * - variant
     - top layer
     - M7 points with capacity
   * - K43 as built
     - M7
     - 0
   * - tile without its OVERLAP obstruction
     - M7
     - 0
   * - M7 straps removed
     - M7
     - 0
   * - tile obstructions on M1 to M5 only
     - M7
     - 8,832
   * - tile obstructions on M1 to M4 only
     - M7
     - 8,832
   * - tile master as a cover cell
     - M7
     - 8,832
   * - unchanged
     - M8
     - 7,232

With obstructions on M1 to M5 and M6 as the top layer, M6 is blocked over
the tiles instead. An SRAM, obstructed up to M4, keeps M5 in every case. The
OVERLAP obstruction, the M7 straps and the layer adjustments are not the
cause, and the abstract is correct as written: without its M6 obstruction
the top would route over the tile's own M6 wires.

Fix
---

The global route stage gives the router M8 as its top layer with an
adjustment of 1.0, which leaves M8 no capacity, so signals still end on M7.
The detailed router reads its layers from the same setting, so a hook after
the global route sets M2 to M7 again before ``5_1_grt.odb`` is written
(``flow/decoder/global_route_post.tcl``). The ECO scripts do the same around
their incremental global route.

.. code-block:: text

   m7_probe: top M7: derated resources M2 973671 M3 1378218 M4 1221681 M5 1390726 M6 1115150 M7 1050709
   m7_probe: top M7: M7 over the main parts of 8 tiles 0, within 0.9 um of the 0.544 um strap at x = 83.032 um over u_tile0 0, within 0.9 um of x = 85.532 um between straps 0
   m7_probe: top M8: derated resources M2 973671 M3 1378218 M4 1221681 M5 1390726 M6 1115150 M7 1666725 M8 0
   m7_probe: top M8: demand M7 33186 M8 0
   m7_probe: top M8: M7 over the main parts of 8 tiles 560821, within 0.9 um of the 0.544 um strap at x = 83.032 um over u_tile0 115, within 0.9 um of x = 85.532 um between straps 690

Capacity stays blocked under the M7 straps: the 1.8 um column over a strap
keeps 115 units, against 690 in a column of the same width between straps,
and the same point query found no capacity at any of 1,566 points under the
27 straps over ``u_tile0``. The flow's own global route on the
clock tree database (pin access, 30 iterations, the flow's adjustments)
gave:

.. list-table::
   :header-rows: 1

   * - figure
     - top M7 (K43)
     - top M8 at no capacity
   * - M7 resources, whole die
     - 1,050,709
     - 1,666,725
   * - M7 over the tiles' interiors (probe, placed database)
     - 0
     - 560,821
   * - M7 demand
     - 21,205
     - 31,919
   * - M8 demand
     -
     - 0
   * - overflow
     - 0
     - 0
   * - wire length (um)
     - 725,089
     - 724,302
   * - layers stored for the detailed router
     - M2 to M7
     - M2 to M7

M2 to M6 keep their resources. The global routes took 56 and 54 s on 4
threads, and each session peaked at 1.9 and 2.1 GB.

Not checked
-----------

The detailed route, the ECO stages and sign-off have not been run with the
fix, so shorts and spacing to the M7 straps over the tiles are shown only by
the global router's capacity, not by the detailed router's markers. The
south-edge pins and the spine height were not changed back, so the gain in
routing has not been measured on the scan pins under the tile columns. The
placer's own congestion estimate over the tiles was not examined.
