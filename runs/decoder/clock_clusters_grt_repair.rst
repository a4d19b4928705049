Top: clock-gate leaves, detours and repair at global route (K40d, K56)
=====================================================================

Run K40d starts from K40c's placement (``3_place.odb``, unchanged) with the
flow at commit 09369b9; run K56 is the same flow with a 56 um spine, taken
to global route only, to judge the spine height. Slack in this record is
from the flow's own reports unless a sign-off run is named.

Why K40c missed
---------------

Sign-off's worst hold paths on K40c (-321.4 ps at SS) end at the shadow
registers, whose clock gate showed 469 ps from CLK to GCLK. The Liberty arc
is about 30 ps at that load; the rest is the wire into the gate's CLK pin,
which the report folds into the gate's line. Read from sign-off's SPEF
(net ``clknet_leaf_2_clk``) and from the database:

.. code-block:: text

   clkbuf_leaf_2_clk  BUFx12  at x 148.7 um   drives 87.5 fF of wire
     delaybuf_14_clk  A   x 126.1            Elmore  5.3 ps
     clkload1         A   x 148.7            Elmore  4.2 ps
     u_cfg_shadow/u_shadow_gate/u_icg  CLK   x 284.3   Elmore 263.3 ps
   routed: M5 401.1 um, M6 99.1 um, M4 3.4 um for a span of 136 um

The tree builder puts the tiles' clock pins and the three clock gates of
the core clock on a macro tree (CTS-0011: 11 sinks) and clustered those
sinks in groups of four up to 340 um across (CTS-0029), so one leaf buffer
served two sinks 136 um apart. The same kind of wire makes the other top
misses: the setup miss into SRAM 0's write data (-393.5 ps) passes a
``BUFx5`` and a ``NAND2x1`` whose nets carry 93 fF and about 390 um of wire
for a 110 um span, the mbist miss (-226.3 ps) a 93.7 fF net, and the shift
output miss (-428.1 ps) a 94 fF net in the reset synchronizer. These are
detours of the global router, which sent nets of the spine's congested
stretch (x = 190 to 360 um) down a channel, along the die's bottom edge
strip and up another channel (``net5944``: guides from y = 6.8 to 109 um
for pins at y = 76 um). ``scripts/guide_detours.tcl`` measures how far a
net's guides reach beyond its pins' bounding box:

.. code-block:: text

   K40c route     50,371 nets   0-5 um 48,915   5-20 1,334   20-50 67   50+ 55 (worst 179.9 um)

Timing had been repaired only with the placement estimate
(``SKIP_INCREMENTAL_REPAIR = 1``), so no repair saw those wires, and the
timing ECO after routing routed the netlist globally again, which put
other nets on detours.

Changes (commit 09369b9)
------------------------

- ``CTS_ARGS`` adds ``-macro_clustering_size 4 -macro_clustering_max_diameter
  20``: a macro cluster spans at most 20 um, as a register cluster does.
- The route stage repairs design and timing with the global route's
  parasitics (``SKIP_INCREMENTAL_REPAIR = 0``). Its legalizations run with
  the tiles as cover cells (``flow/decoder/global_route_stage.tcl``), so
  the collar cells stay in their notches. The global router takes the most
  critical tenth of the nets first (``-critical_nets_percentage 10``) and
  routes clock nets on M4 to M7.
- After the tree's scan restitch, ``repair_design`` buffers the new hops
  (89 buffers on 36 nets in K40d).
- The timing ECO routes only the changed nets globally
  (``global_route -start_incremental`` / ``-end_incremental``) and keeps
  every other net's guides, then routes the whole netlist in detail along
  them; it reads the SDC after extraction, since the port budgets count
  from the mean clock arrival when the SDC is read.

Clock tree (K40d)
-----------------

The macro tree of the core clock now has 7 clusters of its 11 sinks
(K40c: 3). No clock gate of the top lies more than 21 um from its driver
except the snapshot registers' gate (32 um); the shadow registers' gate
sits next to its leaf. The tiles' clock pins are still driven in pairs by
leaf buffers about 91 um from each pin: the tree's first level has two
branches and the tiles' pins are its sinks. Repair after the tree: 89
buffers (design), 2965 hold buffers (K40c: 3032).

Global route (K40d and K56)
---------------------------

.. code-block:: text

                 extra iterations  wire (um)   worst setup   hold buffers   guides beyond pins' box
   K40c          25                769,152     -             -              55 nets over 50 um, 67 at 20-50
   K40d          11                740,500     +4.84 ps      163            none over 50 um, 17 at 20-50 (worst 37.4)
   K56           3                 688,597     +12.55 ps     133            none over 20 um

(K40c's route stage did not repair timing; its setup is not comparable.)
Both new runs end the stage with no overflow; repair at global route found
no setup miss at SS in either and mended hold to the 10 ps margin. K56's
spine removes the last detours, for 8% more die height (206 um against
190 um). K40d's detours are down to 37 um, so K40d goes on to detailed
routing on the smaller die, and K56 stays a measured fall-back.

Detailed route (K40d)
---------------------

13 threads, 64 minutes, markers pass by pass, and the wire (K40c: 653,614
um and 17,184 markers in the first pass):

.. code-block:: text

   11,473   1,889   1,130   50   0          636,953 um, 577,693 vias

The route's own result (``5_route_routed.odb``) was taken through the final
stage without the ECO (``DECODER_ECO=0``, work folder
``build/decoder_k40d_noeco``) and timed with the final report's SPEF in
``scripts/stage_timing.tcl``, func mode, one corner a session:

.. code-block:: text

   SS   setup +18.93 ps   hold +13.05 ps
   FF   setup +264.77 ps  hold -10.55 ps (TNS -74.4 ps): input ports
        scan_in[32], ro_data[6] and hwdata[19] into their first registers

K40c's route, before its ECO, read -59.1 ps of hold at FF.

A sign-off run on this database (``--only`` slack, clocks, electrical,
routing, placement, macros, lvs) was started beside the ECO and killed by
the kernel's out-of-memory handler (its Python process at 27 GB, the ECO's
router at 18 GB) after the placement check, which failed as before
(decoder:placement, a tool item).

Timing ECO (K40d)
-----------------

.. note::

   Correction, found on K40e's route (``notch_clock_tree``): the ECO's
   session timed without wires. ``extract_parasitics`` keeps its result in
   the extractor, and the script never read it back as SPEF, so every net
   had 0 fF of wire; the setup +329.0 ps and hold -53.56 ps before the
   repair, and the figures after it, are those of a netlist without wires,
   not of the extracted route. On K40e's route the corrected script reads
   +18.93 and -10.55 ps, sign-off's own figures.

``make top-eco`` (12 threads, about 72 minutes) on the routed database.
Before the repair its session read setup +329.0 ps and hold -53.56 ps on
1,309 endpoints (both corners loaded, margins of 10 ps for hold and 5 ps
for setup). ``repair_timing -hold`` left endpoints with RSZ-0064, and the
stage put 69 buffers on their own pins (mostly the D pins of
``u_cfg_shadow/snap_*``); 322 cells in all were new or resized, and no
setup endpoint was repaired. The incremental global route finished with
the GRT-0115 warning, and the detailed route of 50,597 nets along the
guides went:

.. code-block:: text

   markers pass by pass   11,493   1,819   1,134   54   11   11   0
   after the ECO          setup +290.44 ps   hold +10.01 ps (ECO session)

The final stage of this database was running when the machine was
replaced, and with it the build folder; K40d has no final database and no
sign-off run. The flow at commit 736869d is rebuilt in full from a clean
build folder as run K40e (``full_rebuild``).
