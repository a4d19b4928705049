Tile routing, fill and GDS
==========================

The tile of the clock tree run was routed on M2 to M6 by
``make tile-route TILE_CORES=8``, with the grid of the floorplan unchanged,
and taken to the final database and its GDS by ``make tile-final``. This
is the first build, whose synthesis still recoded state registers; the
rebuilt tile and its sign-off are in their own record.

Global routing
--------------

The global router found no overflow on its first pass, and used M5 and M6
very little:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              266803        149246           55.94%             0 /  0 /  0
   M3              358939        140725           39.21%             0 /  0 /  0
   M4              277845         86352           31.08%             0 /  0 /  0
   M5              265016          6390            2.41%             0 /  0 /  0
   M6              181023          4160            2.30%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 305212 um

The repair on global-route parasitics brought one endpoint out of the 20 ps
setup margin with 4 buffers (``u_ctrl/st_busy``, then at +47.3 ps) and
inserted 23 hold buffers. The flow then printed
``global route: worst setup slack 47.2 ps, least to go on -20 ps``, and
detailed routing started. That gate in ``flow/decoder_tile.mk`` was seen to
stop the flow on a metrics file with -35 ps.

Detailed routing
----------------

The router took 28 minutes on 8 threads and 15 GB, and converged in nine
iterations:

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - Violations
     - 16,231
     - 2,290
     - 1,605
     - 45
     - 6
     - 3
     - 2
     - 2
     - 0

The routed wire is 228,085 um with 528,673 vias, nearly all on M2 to M4.

Fill
----

The first fill step stopped:

.. code-block:: text

   filler_placement "FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L"
   [ERROR DPL-0050] No fillers found for RVTN.

The filler placer matches the implant of the neighbouring cells, so it needs
fillers of each threshold flavour. The fill list now holds the plain fillers
of LVT, RVT and SLVT. Decap cells stay out, because they carry M1 shapes
that the routed wires don't avoid. The route target was split into global
routing, detailed routing and fill, so that the fill step reran alone
(145,419 fillers).

Final stage and GDS
-------------------

The final report extracted the parasitics and analysed the grid with the
flow's own activity estimate. The GDS was streamed beside the DEF, so its
LEF paths resolve, and ``flow/decoder_tile/gds_check.py`` counted its vias
and pins:

.. code-block:: text

   V1: 1198799 via shapes outside the cells
   V2: 310235 via shapes outside the cells
   V3: 76706 via shapes outside the cells
   V4: 18820 via shapes outside the cells
   V5: 1503 via shapes outside the cells
   ports: 121 in the DEF, 121 labelled in the GDS, 133 pin shapes
   PASS gds: vias on V1 to V5, every port with its pin and label

Its first version also asked for V6, which joins M6 to M7 and which a tile
routed to M6 does not use; that was a fault of the check, fixed in it. On a
copy of the GDS without V2 and without the M3 labels it failed as it should
(``FAIL gds: no V2 shapes; 52 ports without a label``).

Figures
-------

Each corner was timed in a session of its own with the functional
constraints and the extracted parasitics of the final database.

.. list-table::
   :header-rows: 1

   * - Figure
     - After the tree
     - After routing
   * - worst setup slack at SS (ps)
     - +40.2
     - +34.3
   * - setup TNS at SS (ps)
     - 0
     - 0
   * - worst hold slack at SS (ps)
     - +45.4
     - +45.5
   * - worst setup slack at FF (ps)
     - +333.1
     - +316.3
   * - worst hold slack at FF (ps)
     - +20.0
     - +15.9
   * - largest clock-pin slew at TT (ps)
     - 25.7
     - 31.3
   * - port registers, farthest from the mean at SS (ps)
     - 12.4
     - 11.6
   * - global routing overflow
     -
     - 0
   * - router violations
     -
     - 0
   * - cell area (um²)
     - 5,754 before hold repair
     - 5,950
   * - utilization of the core
     - 52.0%
     - 53.8%
   * - cells (no fill or taps)
     -
     - 50,562, SLVT 0.01%

.. image:: routed.png

The picture, drawn by ``make tile-routed-picture`` from the rebuilt tile,
shows the signal wires without the supply grid. M5 and M6 carry little but
the clock and the longest nets.
