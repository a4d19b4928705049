Top placement density probe
===========================

The detailed route record put most of the first pass's markers in the
densest stretch of the spine. To judge a lower placement density before a
full detailed route, the fourth build's synthesized netlist was placed again
in a separate work folder with ``PLACE_DENSITY`` 0.35 in place of 0.60
(``make top-cts DECODER_WORK=build/decoder_density PLACE_DENSITY=0.35``),
routed globally by the flow's step, and given the same first-pass probe
(``flow/decoder/drt_probe.tcl``, counted by ``scripts/drc_regions.py``).

.. image:: density_placement.png

The cells spread along the spine and into channels 1 and 2, down to the
south edge, while the east end of the spine stays sparse.

=======================================  ===============  ===============
figure                                   density 0.60     density 0.35
=======================================  ===============  ===============
worst setup slack at SS, placed          +95.6 ps         -24.7 ps
worst setup slack at SS, clock tree      +98.7 ps         +21.1 ps
worst hold slack at FF, clock tree       +12.4 ps         +11.3 ps
hold buffers                             9,841            9,621
global route runtime, overflow           12.9 min, 0      7.6 min, 0
first-pass markers                       35,064           28,441
markers in the spine                     28,774           21,401
markers at x = 120 to 360 um             22,903           14,033
markers in the notches                   3,495            3,521
markers in channels and strips           1,604            3,487
=======================================  ===============  ===============

Spreading removed a fifth of the markers, moved some into the channels and
strips, and left the notches as they were. At 28,000 markers the first pass
is still far from one that the router converges from (the tile's
converges). The rules are the same as before: end-of-line keep-out on M2
(6,303), then M2 shorts, M3 spacing and M4 end-of-line.

Grid
----

The top's core grid has M5 strap pairs every 2.16 um and M6 pairs every
4.32 um, two and a half times as dense as the tile's (5.4 and 10.8 um), and
each M5 strap meets every row's M2 rail through a stack of vias. Of the
spine's markers, 41% lie within 0.3 um of an M5 strap pair, a band that is
28% of the spine's width, in both runs. The stacks explain part of the
excess, not all of it.

Not done
--------

No run with a sparser grid in the spine, nor with both changes, was made.
The grid's pitch also sets the top's IR drop (limit 1.8%), which has not yet
been run, so a change needs the IR run with it.
