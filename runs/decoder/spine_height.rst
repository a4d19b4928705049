Top spine height and keep-out
=============================

The detailed route record and the density probe put the first pass's markers
in the spine, where the fabric register file, the shadow registers and the
weight unit sit. This record follows the runs that went from there to a
global route that the detailed router could take. Slack comes from
``scripts/stage_timing.tcl`` on the clock tree database (propagated clocks,
placement parasitics, ``TIMING_PROPAGATED=1``); overflow from the global
route stage, summarized by ``scripts/congestion_map.py``.

Runs
----

=====  ============================================  ===========  ===========  ==========  =================================
run    change                                        setup SS     hold FF      hold bufs   global route
=====  ============================================  ===========  ===========  ==========  =================================
V2     spine M5/M6 straps at 5.4/10.8 um, density    +80.0 ps     +3.5 ps      1,633       horizontal overflow 14,252 after
       0.50, hold margin 10 ps, router reserve on                                          25 of 30 iterations; stopped
       M2 to M4 (commit 6bdfe5a)
V1     as V2 with the old hold margin of 20 ps       -            -            8,257       stopped at iteration 25
R      V2 with routability-driven placement on the   -            -            -           placement stopped: floating-point
       global router's map                                                                 exception in the legalizer
R2     R without the timing-driven pass              -21.4 ps     +11.0 ps     772         overflow 16,565 H and 26,191 V
                                                                                           after 5 iterations; stopped
D38    V2 at density 0.38                            -            -            -           overflow 6,768 H and 54,509 V
                                                                                           after 10 iterations; stopped
K30    no rows in channels, strips and die ends,     -23.1 ps     -            -           overflow 25,414 H after 5
       density 0.40, spine 30 um                     (placed)                              iterations; stopped
K40    K30 with a spine of 40 um (commit 6e1dc75)    +46.0 ps     +6.7 ps      3,249       no overflow, 1.9 minutes
=====  ============================================  ===========  ===========  ==========  =================================

Findings
--------

- Hold buffers. With ideal clocks, the placed scan hops (flop output to the
  next flop's scan input) have 15 to 25 ps of hold slack at FF, so the 20 ps
  margin of the earlier runs put a buffer on nearly every hop: 7,515 hold
  buffers, 6,602 of them driving a scan input, 5,000 between x = 120 and
  360 um. A margin of 10 ps left 1,633 (V2). Each is a net that the global
  router does not count, since its pins share a routing cell.
- Global-route reserve. With the platform's flat adjustment of 0.25, the
  global router saw under a quarter of each layer used in the spine and the
  detailed router then failed there. With 0.50 on M2, 0.40 on M3, 0.30 on
  M4 and 0.20 above (``flow/decoder/global_route_pre.tcl``), the same
  placement shows its real congestion: horizontal overflow over x = 184 to
  256 um, all in the spine, on nets of the fabric register file (its write
  decode and read multiplexer), the weight unit and the shadow registers.
  Map of V2 (overflow summed in 8 um bins, 25th iteration):

  .. code-block:: text

     1857 congested routing cells, overflow horizontal 14252, vertical 236
        104 |                       ######o           o
         96 |                       o#####o.
         88 |                        o####o.
         80 |                        oo#####
         72 |                       ##o#####.         #
         64 |                       ######o o
     nets within 4 bins of the worst bin (x 224, y 72): 2645
          770 u_ahb_regs/_N_
          299 u_weight_unit/_N_
          211 u_ahb_regs/netN
          204 u_cfg_shadow/_N_

- Channels and strips. At lower densities (D38, and the earlier 0.35
  probe) the placer spread cells into the channels and the north and south
  strips. The global router gives no capacity over a tile, so their nets
  reach the spine through the channels, which then overflowed vertically.
  Routability-driven placement on the router's own map (R, R2) did the same.
  ``flow/decoder/keepout.tcl`` now removes the rows there (with their taps):
  a placement blockage would have served, but the placer counts blockages in
  the fixed area of every region and so gave the notch regions a negative
  free area (GPL-0302, then a diverged placement, GPL-0304). The legalizer
  indexes rows by height, so ``flow/decoder/keepout_grid.tcl`` keeps one row
  a site wide at the west edge for each height that lost all its rows,
  after the power grid is built. The clock tree stage's own legalization
  now gets the placement stage's reach, since tree buffers dropped over a
  tile can lie more than 27 um from a row.
- Spine height. Confined to a spine of 30 um (K30), the spine's horizontal
  capacity could not carry the register file's nets: 25,414 units of
  overflow. The architecture sets the spine's height by the congestion map;
  at 40 um (K40) the same netlist routed globally without overflow in under
  two minutes. The die grows from 731.61 x 180.08 to 731.61 x 190.08 um, and
  the bump sources move with it (``signoff/decoder.toml``).

.. image:: spine40_placement.png

The placement of K40: every cell outside the notches lies in the spine.

Detailed route of K40
---------------------

The flow's detailed route of K40 (14 threads) is the first top route to
converge in its early passes: markers after each pass

.. code-block:: text

   17,657   2,381   1,644   ...   135   108   105   95   90   90   88   86
   (passes 1 to 3, then 5 to 12, about 45 minutes)

and 58 after the 16th, all of them at the SRAMs' pins: M4 shorts and
spacing markers between a read or write data net and the SRAM, at
x = 159.246, 341.118, 522.990 and 704.862 um, the SRAMs' west edges. From
the 17th pass on the count rose again (114, then 223 at the 25th), and the
route was stopped; it wrote no database. The SRAM's pins are 24 nm squares
on M4 at its west edge, and a check of the placement showed every one of the
138 signal pins of every SRAM with its centre 16 or 32 nm off the M4 tracks
(pitch 48 nm). ``flow/decoder/floorplan.tcl`` now moves each SRAM by less
than a track pitch (to y = 116.496 and 30.504 um) until every pin centre is
on a track, and checks it; the run from that floorplan is K40b.

Detailed route of K40b
----------------------

K40b is K40 with the SRAMs on the M4 tracks; the rest of the flow is the
same. After the tree it reads +42.4 ps at SS in func, +3.4 ps at SS in
shift (the reset bypass from ``rst_n`` in the west to ``pr_valid`` in the
east, a combinational path across the die) and +4.7 ps of hold at FF, with
3,797 hold buffers. The global route has no overflow. The detailed route
(14 threads) converged in seven passes and 64 minutes:

.. code-block:: text

   17,115   1,955   1,175   80   27   19   0

with 639,885 um of wire and 578,941 vias; the flow then placed 747,134
fillers. This is the top's first routed database.

Final stage of K40b
-------------------

``make top-final`` stopped in the flow's final report, at its power-grid
connectivity check (PSM-0069 on VDD). Its report
(``reports/.../VDD.rpt``, 10,772 entries) puts the unconnected shapes here:

=============================  =====================================
place                          unconnected M1 rails, shapes and cells
=============================  =====================================
tile column 0 collar strips    148 M1 and 148 M2 rails, 4,702 cells
tile column 3 collar strips    148 M1 and 148 M2 rails, 4,714 cells
tile columns 1 and 2           13 rails each, at the strips' ends
west edge, x < 2 um            128 M1 shapes, 137 cells
=============================  =====================================

Causes, read from the floorplan database:

- The collar strip between a tile and its SRAM's halo is 3.19 um wide. At
  the spine's new M5 pitch of 5.4 um a strap pair falls inside it in
  columns 1 and 2 (at x = 336.12 and 519.72 um) but not in columns 0 and
  3, where the nearest pair lies 0.7 and 0.5 um east of the strip, over
  the SRAM's halo, which the notch rails do not reach. At 2.16 um every
  strip held a pair.
- The M5 straps over a notch end at its outermost M6 strap (y = 33.84 and
  152.93 um), and the M6 straps moved to a 10.8 um pitch, so the last 7 to
  16 collar rows at each strip's end lie beyond them.
- The fill step put one-site fillers into the rows one site wide that keep
  the legalizer's row grid (``flow/decoder/keepout_grid.tcl``); those rows
  have no rails.

The notch rails must reach a strap in every column over the whole strip,
and the one-site rows must stay empty; both need a new floorplan and so a
new run. ``flow/decoder/pdn.tcl`` now runs each collar row's M2 rails east
over the SRAM's halo to 0.1 um short of the SRAM, where a strap pair lies
in every column, and removes a collar row (with its tap) whose rails meet
no M5 strap of their own net: 1,151 rows kept, 25 removed.
``flow/decoder/route_fill.tcl`` takes the fillers out of the one-site rows.
``check_power_grid`` on the new floorplan (``2_floorplan.odb``) reports
only the pins of cells not yet placed (115 entries a net, all at the core's
lower left corner). The run from this floorplan is K40c.

K40c after the clock tree and its repair (3,032 hold buffers): +92.3 ps of
setup at SS in func, +4.4 ps in shift (the same reset bypass across the
die), +2.5 ps of hold at FF, with estimated wires. Its global route needed
all 30 extra iterations (9.6 minutes): the overflow fell from 25 units
after 5 to between 4 and 11 units, single units over the fabric register
file at the spine's north edge, and was 0 at the end.

Its detailed route (14 threads) converged in seven passes and 74 minutes,
with 653,614 um of wire and 579,646 vias:

.. code-block:: text

   17,184   2,191   1,367   66   2   2   0

The fill step then placed 747,817 fillers, and its first version of the
removal of fillers from the one-site rows compared each filler with each of
those rows in Tcl, which takes many minutes at this count; it now finds
them by their origin (commit 34a9a6b). The loop in fact ended within two
minutes (254 fillers removed) and the stage wrote its routed database, but
``make top-final``, started next, found the route stage's inputs changed
(the fill script had just been edited) and ran the route stage again, which
first deletes the stage's results: K40c's routed database is gone, and the
repeated route was stopped in global routing. The figures above come from
the route log. K40c has no final database; the next run repeats it from the
clock tree database (``build/decoder_k40c/results/.../4_cts.odb``, kept).

Not done
--------

The timing of K30 after the tree was not measured, and V1, R2, D38 and K30
were stopped in global routing once their congestion maps showed the trend.
