Top fourth placement, clock tree and global route
=================================================

This build (commits d7337a4 and a549600) follows the global route probe
record: the tile's notch pins cut to their outer 48 nm in its abstract, and
the south pin groups at the channel mouths and die ends at a 0.192 um
pitch, with each tile column's chains beside the nearest group. It was
placed and given its tree by ``make top-cts DECODER_CORES=8`` and routed by
``make top-route DECODER_CORES=8``. Timing is read by
``scripts/stage_timing.tcl`` as in the third placement record.

=========================================  ==============  ==============
figure                                     placed          clock tree
=========================================  ==============  ==============
worst setup slack at SS                    +95.6 ps        +98.7 ps
total negative slack at SS                 0               0
worst hold slack at SS / FF                +17.0 / +11.7   +34.3 / +12.4
hold buffers                               0               9,841
standard cells                             53,716          about 64,000
=========================================  ==============  ==============

Against the third placement the tile chains' ports moved from about 500 um
to at most 180 um from their tiles, and the worst setup path is no longer a
scan port.

Global route probe
------------------

On the placed database, with pin access and five extra iterations, only
four nets overflowed (141 units on M3, M5, M6 and M7). Each is a long-wire
buffer pair that the placement's repair put on a straight line from the
spine to a pin group, so the wire between them crosses a lower tile:

.. code-block:: text

   net8288: wire8288/A at (484.5, 5.1), wire8289/Y at (431.0, 75.6)

The flow's global route of the clock tree database needed 30 iterations
(13.5 minutes) to move them round the tiles, and then had no overflow:

.. code-block:: text

   Total          6394449       1129214           17.66%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 762760 um

Placement check after the route
-------------------------------

The stage then stopped in the antenna repair's placement check:

.. code-block:: text

   [WARNING DPL-0011] Padding check failed (8).
   [ERROR DPL-0033] detailed placement checks failed.

The checker takes each tile as its bounding box, against which the collar
cells in the notch rows fail, as in detailed placement. The kit has no
antenna rules, so the repair is skipped (``SKIP_ANTENNA_REPAIR``), and the
fill step, which runs the same check, now places its fillers after detailed
routing with the tiles as cover cells (``flow/decoder/route_fill.tcl``).
The route stage was run again from the clock tree database.
