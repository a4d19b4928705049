Tile first placement at full size
=================================

The tile of the first synthesis (46,641 cells, ``WINDOW_DEPTH`` 3) was taken
through floorplan, global and detailed placement by
``make tile-place TILE_CORES=8`` on the 169.992 x 68.04 um L. Global
placement took 183 s, repair 84 s and detailed placement 91 s.

.. image:: placement.png

The picture, drawn from the placed database by ``make tile-picture``,
colours the three window slots green, yellow and cyan, the pair unit
magenta, the pair FIFO red and the phase controller dark green. The notch
is the empty lower right corner.

Timing
------

Setup is at SS with the scan flops, 40 ps of uncertainty, 5% derates and
ideal clocks. The flow's own report (``3_detailed_place.rpt``) reads:

.. code-block:: text

   detailed place report_tns
   tns max 0.00
   detailed place report_worst_slack
   worst slack max 71.89

A session with the committed functional constraints and the SS libraries
alone gave the same 71.9 ps and no slew or capacitance violation. The worst
path runs from ``u_ctrl/oldest[1]`` through twelve levels of the pair unit's
partner search back into ``u_ctrl/st_busy``. The merge step of the node mesh
has 162.8 ps to spare (``g_slot[1].g_ancilla[9]`` root to
``g_slot[2].g_ancilla[9]`` root).

Hold is not repaired before the clock tree. It misses by 11.1 ps at SS and
11.9 ps at FF (95.9 ps in total at FF). At SS the two endpoints are scan
inputs driven directly by their neighbour in the chain; at FF they are those
two and 45 bits of ``wl_data_q``, the port registers of the weight load.

.. list-table::
   :header-rows: 1

   * - Stage
     - Worst setup slack at SS (ps)
     - Cell area (um²)
   * - floorplan
     - 162.6
     - 5,770
   * - global placement
     - 80.8
     - 5,710
   * - detailed placement
     - 71.9
     - 5,710

Global placement dropped the synthesis buffers, so the placed utilization is
57.4%.

Node lattice
------------

The plain placement already lays the nodes out as the ancilla lattice. The
three nodes of an ancilla (one in each slot) lie within about 10 um of
each other, the eight lattice rows rise from the spine edge to the far
edge, and the three ancillas of each lattice row spread across the width.
Region guides were therefore not added. The pair unit sits in the middle of
the lattice, whose 72 nodes it reads, and not along the spine edge. The pair
FIFO sits at the west end of the spine edge, 60 to 120 um from the pair
pins, which its output register still reaches with 338 ps to spare.

.. list-table:: Centroids of the nodes of ancillas 0, 11 and 23 (um)
   :header-rows: 1

   * - Ancilla
     - Slot 0
     - Slot 1
     - Slot 2
   * - 0
     - (114, 7)
     - (106, 7)
     - (112, 11)
   * - 11
     - (43, 34)
     - (37, 34)
     - (48, 37)
   * - 23
     - (49, 61)
     - (36, 60)
     - (44, 60)

Checks
------

``make tile-check`` passed all eleven checks, with four chains of 891
flops each. ``make tile-early`` ended with
``SIGNOFF PARTIAL decoder_tile (not signed off): 5 passed``, with lock,
placement (taps), constrained, exceptions and sdc passing.

Power grid
----------

The grid was analysed on the placed tile with a uniform activity of 0.2,
ideal clocks and the SS libraries, because the burst workload's activity is
not available yet. The tile drew 9.9 mW, and the worst static drop was
0.33% on VDD and 0.23% on VSS against the tile's share of 0.6%. These
figures are estimates.

Clock tree trial
----------------

A trial of the clock tree stage with the stock tree settings checked the
flow's post-tree hook, which sources the constraints again once the tree
exists and repairs timing. The repair reported ``Inserted 591 hold
buffers``. With the committed functional constraints and propagated clocks
(about 245 ps of insertion delay), setup slack was 48.1 ps at SS and hold
slack 24.8 ps at SS and 10.0 ps at FF. The tree's own settings are not
chosen yet.

Not checked
-----------

Routing, and the timing views' clock-to-output, which leaves out the clock
tree's insertion delay because the views come from the placed database.
