Tile first synthesis and outline
================================

The tile RTL at ``WINDOW_DEPTH`` 3 was synthesized at full size at the SS
corner by ``make tile-synth``, hierarchically with every module kept, so that
each unit keeps its own count. Yosys closed with these lines:

.. code-block:: text

   Chip area for top module '\decoder_tile': 5406.774300
     of which used for sequential elements: 1039.262400 (19.22%)

Cells per unit
--------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Instances
     - Cells
     - Flops
     - Area (um²)
   * - ``node_element``
     - 72
     - 39,980 (394 to 623 each, 555 on average)
     - 2,682
     - 4,611.6
   * - ``sync_fifo`` (pair FIFO)
     - 1
     - 3,426
     - 646
     - 443.5
   * - ``pair_unit``
     - 1
     - 2,625
     - 114
     - 270.5
   * - ``tile_ctrl``
     - 1
     - 358
     - 52
     - 43.5
   * - ``decoder_tile`` (port registers)
     - 1
     - 150
     - 70
     - 25.3
   * - ``node_mesh``
     - 1
     - 102
     - 0
     - 12.3
   * - tile
     -
     - 46,641
     - 3,564
     - 5,406.8

The node is 555 cells against the 230 of the plan and the 300 to 465 that
the design review expected, so the tile is 1.8 times the planned 26,000
cells. An earlier synthesis of the RTL at depth 4 gave 60,738 cells
(96 nodes of 554 cells on average) and 7,004.6 um².

Cell mix
--------

Offered SLVT, the mapper used it for 18,598 of 60,719 cells (30.6%) in the
synthesis at depth 4, over the specification's 28%. Synthesis now maps to LVT
and RVT only (17,138 LVT and 29,503 RVT cells at depth 3, no SLVT), and SLVT
stays available to the repair steps.

Outline
-------

The height (68.04 um) and the notch (24.0 x 46.0 um) are the
specification's, and the width takes up the cell area. The area that counts
is that of the floorplan, after its setup repair, the swap to scan flops and
the taps.

.. list-table::
   :header-rows: 1

   * - Step
     - Cell area (um²)
   * - synthesis
     - 5,406.8
   * - floorplan setup repair
     - 5,477
   * - scan flops swapped in
     - 5,737
   * - taps
     - 5,770

At 58%, 5,770 um² needs 9,947 um² of rows. The rows are 65.88 um high and
lose 1,110 um² beside the notch, so the die is 169.992 x 68.04 um (the plan
had 114.21 um). ``make tile-check`` reports on the floorplan:

.. code-block:: text

   PASS utilization: 58.0% of 9947 um2 of rows at the floorplan, target 58.0%

The top's die grows with the tile's width. Whether the node can shrink
toward the plan is open with the RTL.
