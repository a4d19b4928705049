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

The detailed router reaches such a pin at its outer end, so this overflow
does not block routing. The route stage now lets the global router finish
with overflow (``-allow_congestion``) and then runs
``scripts/check_grt_overflow.tcl``, which fails unless every overflowing cell
has no capacity and holds a tile pin of the net it reports. On the probe's
report it passed 280 of 280. With one entry changed to capacity 3 and
usage 4 it failed on that entry (exit 1).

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
