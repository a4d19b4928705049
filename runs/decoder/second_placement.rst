Top second placement: pair collection
=====================================

The first placement missed by 289 ps on the far tiles' pair streams, which
crossed about 370 um in one cycle. The RTL then gave each tile one pair
slice per column between the tile and the collector (four stages for
column 0, one for column 3), and the top was synthesized and placed again
by ``make top-place`` on the routed tile's views. As placed, the slices of
each stream sat beside their tile and the path still missed by 256 ps, so
``flow/decoder/pair_slices.tcl`` now spreads them along the spine after
global placement (pair slice placement record). The figures below are of
that placement.

The placed database was timed in a session of its own with the functional
constraints (``constraints/decoder/func.sdc``, so ``scan_en`` and
``test_mode`` are held at 0), the SS libraries, ideal clocks and the
placement estimate of the wires:

.. code-block:: text

   worst slack max -176.44
   tns max -8707.59

The flow's own report of the same database reads -682 ps, because the flow
constraints leave ``scan_en`` and ``test_mode`` free: its worst paths run
from those ports, which are constant in the functional mode.

The long wires are gone, and the worst path now stays inside the east end
of the spine. It starts at the last slice of tile 1, runs through the
round-robin choice in ``u_pair_collect`` (about 400 ps with its buffers),
and returns as ``in_ready`` to the last slice of tile 0, where it fans out
to the 32 data enables (about 500 ps):

.. code-block:: text

    71.80   71.80 v g_pair[1].g_stage[3].u_slice/out_valid$_SDFFE_PN0P_/QN
   116.70  454.62 ^ u_pair_collect/place7765/Y (BUFx6f_ASAP7_75t_L)
    52.95  858.06 v u_pair_collect/_1151_/Y (AND2x2_ASAP7_75t_SL)
   201.95 1269.23 v g_pair[0].g_stage[3].u_slice/_289_/Y (OR2x2_ASAP7_75t_SL)
           1354.41   data arrival time
           -176.44   slack (VIOLATED)

Fix
---

The collector now chooses the next tile a cycle ahead and keeps the choice
while its FIFO is full, so every ``in_ready`` and the data select come from
registers, and the choice itself ends in a flop. The order within a tile
and the round robin are unchanged, and the twelve bench runs pass. The top
has not been placed again with this change. After the clock tree and its
repair, the placement without the change missed by 12 ps on three
``scan_in`` endpoints only (clock tree record).

.. list-table::
   :header-rows: 1

   * - Placement
     - Worst setup slack at SS (ps)
     - TNS (ps)
   * - first, one far slice
     - -289.0
     - -110,150
   * - second, one slice per column
     - -176.4
     - -8,708
