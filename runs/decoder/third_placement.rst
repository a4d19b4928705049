Top third placement and clock tree
==================================

The top was synthesized, placed and given its clock tree by
``make top-cts DECODER_CORES=8`` at commit 24ce04a, on the routed tile's
views and with the pair collection that chooses its next tile a cycle
ahead. Global placement finished at iteration 372, and the tiles lie on the
top's tracks (upper row at y = 105.84 um, lower at 6.48 um).

Each database was timed in a session of its own with the functional
constraints (``scan_en`` and ``test_mode`` held at 0), the placement
estimate of the wires, and at the clock tree the clock wires estimated on M5
as in the flow (``scripts/stage_timing.tcl``).

=====================================  ===============  ===============
figure                                 placed           clock tree
=====================================  ===============  ===============
worst setup slack at SS                -15.4 ps         +0.8 ps
total negative slack at SS             -15.4 ps         0
worst hold slack at SS / FF            +27.6 / +12.3    +38.4 / +13.8
hold buffers                           0                9,894
=====================================  ===============  ===============

A trial of the same RTL on the placed tile's views read +55.3 ps after
placement. The routed views give the tile's clock-to-output through its
built tree, and the one miss at placement is the output budget of a tile
chain:

.. code-block:: text

   0.0    0.0 ^ u_tile0/clk (decoder_tile)
 276.1  276.1 ^ u_tile0/scan_out[2] (decoder_tile)
  ... seven buffers over about 500 um ...
         725.4 ^ scan_out[2] (out)
         710.0   data required time (1,250 - 40 - 500)
         -15.4   slack (VIOLATED)

Every functional path meets with at least 55 ps at SS. The pair stream that
missed by 176 ps before the collector's change is gone from the worst paths.

Scan ports
----------

The scan ports sit together in the east half of the south edge, so the
chains of tiles 0 and 1 travel up to 500 um to and from their ports. After
the clock tree the worst setup endpoints are all such chains (``scan_in[3]``
to ``scan_in[7]`` into tiles 0 and 1, +0.8 to +8.2 ps). The pin script now
puts each column's tile chains on the south edge below that column and keeps
the top's own chains and the test controls in the east half; a second build
tests that change (scan pin record).

Clock tree
----------

The tree and its repair behaved as in the clock tree record: the SRAM clock
pins on their read registers' leaves, the chains regrouped behind their
clock gates, setup repair on 3 endpoints and 9,894 hold buffers to a worst
hold of +20.0 ps against the 20 ps margin in the flow's own report. A first
reading with the platform's clock wire estimate (51 ohm/um) put the SRAM
inputs 68 ps short of hold at FF, because the wire from the leaf buffer to
the SRAM's clock pin then takes 41 ps. With the flow's M5 estimate they meet,
and the routed database decides.
