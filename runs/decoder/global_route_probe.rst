Top global route at the tiles' notch pins
=========================================

The floorplan now places each tile on the top's tracks (pin access record).
A congestion probe (``flow/decoder/grt_probe.tcl``) read the placed database
of a trial top, synthesized and placed on the placed tile's views, ran the
router's pin access and then a global route that allows overflow, with the
flow's 0.25 adjustment on M2 to M7.

.. code-block:: text

   [INFO DRT-0084]   Complete 29731 groups.
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1209325        237268           19.62%             0 /  0 /  0
   M3             1430469        216462           15.13%             0 /  0 /  0
   M4             1135193        220227           19.40%             1 /  0 / 280
   M5             1066052         68087            6.39%             0 /  0 /  0
   M6              772398         99512           12.88%             0 /  0 /  0
   M7              802906         13232            1.65%             0 /  0 /  0
   [INFO GRT-0303] Global routing runtime = 00:01:00

Pin access found an access point for every pin, so the tiles on tracks cure
``DRT-0073``. The whole route took a minute and used a fifth of any layer.

Overflow
--------

All 280 overflowing cells are on M4, each with capacity 0 and usage 1, and
each on a ``wl_data`` net at a tile's notch edge. The tile's pins there are
M4 stubs that end on the notch edge and reach 0.5 um into the outline, so
the centre of a pin can fall in a route cell (0.57 um) that lies wholly under
the tile's obstruction. That cell has no M4 or M5 capacity, and the net needs
one unit to leave it, which no rip-up and reroute can give. A pin whose
centre shares its cell with the notch edge shows none. This is also why the
earlier scratch route without pin access ran all its iterations without
reaching zero.

First fix: overflow allowed
---------------------------

The route stage was first let to finish with overflow
(``-allow_congestion``), followed by a script that failed on any overflow
other than at a tile pin in a cell without capacity. On the probe's report
that script passed 280 of 280, and with one entry changed to capacity 3 it
failed (exit 1). On the clock tree database, though, the router did not
stop after its iterations. Finding overflow left, it takes the clock nets'
non-default rule off one net at a time and iterates again:

.. code-block:: text

   [INFO GRT-0102] Start extra iteration 27/30
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_hclk_regs

The first build ran 45 minutes of global routing and the second (five
iterations a round) 15 minutes with 54 rules taken off, and both were
stopped. Overflow that cannot be removed keeps that loop going.

Second fix: the pin in the abstract
-----------------------------------

The tile's abstract now gives each notch-edge M4 pin as its outer 48 nm
only (``flow/decoder_tile/abstract.tcl``). The rest of the stub remains
under the tile's M4 obstruction, which covered the whole pin before, so no
top wire can reach it. The pin's centre then lies in the route cell of the
notch edge, whose east side is outside the tile, for every tile column. The
GDS keeps the whole stub, and a top wire lands on its outer end. The route
stage is strict again: the global router stops on any overflow, and
detailed routing starts only from none. The check script was removed.

Clock tree probe on placed views
--------------------------------

The same trial top was taken into the clock tree. Repair started at
-4.73 ns of setup and -5.17 ns of hold on the shadow registers' scan inputs
and was stopped. The placed tile's view gives the tile's unbuffered clock as
its insertion delay (``max_clock_tree_path`` 1,380 ps at SS, against 183 ps
in the routed tile's view), and the tree builder balances the clock gates,
which it puts on the macro tree, against it. Views of a placed tile serve
synthesis and the early run only, and the top's clock tree is built on the
routed tile's views.

Scan pins under the tile columns
--------------------------------

To shorten the tile chains' paths to their ports, a second build put each
column's chains on the south edge below that column. It placed at +66.7 ps
(against -15.4 ps) and built its tree at +71.7 ps. Its global route probe,
however, read 7,651 units of overflow on M3, M5 and M7: each of the 64 tile
chain nets that climbs from its pin over the lower tile overflows in every
route cell of the tile's height (117 cells a net, capacity 0), so the
router gives no vertical capacity over a tile on any layer, M7 included.
The AHB-Lite, JTAG and old scan groups had routed because each sits at a
channel. The pins now go beside the channel or die end that their nets
take: the chains of column 0 at the west end, of column 3 at the east end,
of column 1 beside the JTAG pins at channel 2 and of column 2 beside the
top's own chains at channel 3.

The same probe still showed the 280 ``wl_data`` cells, because the synthesis
step writes the tile's abstract into the first database and the cut pin had
not reached it. The tile's LEF is now an input of the top's synthesis stage.
