Top placement with a slice per column on the pair streams
=========================================================

The RTL now passes each tile's pair stream through one register slice per
column between the tile and the collector (four for column 0, one for
column 3). The top was synthesized and placed again with ``make top-place
DECODER_CORES=8``, and setup was read at SS and FF as in the first placement
record: functional constraints, ideal clocks, 40 ps of uncertainty, 5%
derates and ``estimate_parasitics -placement``.

The slices alone did not remove the miss. The global placer left all four
slices of the column 0 streams beside their tiles:

=====================  ===================  =================
stream (tile)          slices               flops at x (um)
=====================  ===================  =================
0 and 1 (column 0)     4 each               101 to 136
2 and 3 (column 1)     3 each               359 to 378
4 and 5 (column 2)     2 each               466 to 491
6 and 7 (column 3)     1 each               630 to 643
=====================  ===================  =================

A chain of registers has the same wire length wherever its stages lie
between its ends, so the placer has no reason to spread them. The last
slice of stream 1 stayed at x = 131 um, and the collector's arbiter at
x = 474 um, with the FIFO at 490 to 560 um. The collector's 8:1 data mux
gates for that stream were placed beside the slice, so the worst path
ran the grant 330 um west and the selected bit 330 um back east through
five repeaters, in one cycle:

.. code-block:: text

   Startpoint: g_pair[1].g_stage[3].u_slice/out_valid$_SDFFE_PN0P_
   Endpoint: u_pair_collect/u_fifo/pop_data[8]$_DFFE_PP_
      68.7 v .../out_valid$_SDFFE_PN0P_/QN
     314.3 ^ g_pair[1].g_stage[3].u_slice/_253_/Y
     856.5 ^ u_pair_collect/place6899/Y      (grant, fanout 16)
     961.5 v u_pair_collect/_1969_/Y         (data mux at x = 138 um)
    1265.2 v u_pair_collect/place6725/Y      (five repeaters east)
    1437.9   data arrival time
    1181.6   data required time
    -256.2   slack (VIOLATED)

The cause in the RTL is unchanged from the first placement: the round-robin
grant of ``pair_collect`` is computed from the eight streams' valid bits and
used in the same cycle to select the 32-bit word, to write the FIFO (its
head register when it is empty) and to return the ready. The slices shorten
the way from a tile only if they are placed along it.

Fix in the flow
---------------

``flow/decoder/pair_slices.tcl``, run after global placement, moves each
slice in x to its share of the distance from the tile's first slice to the
collector's FIFO, keeping its shape and rows, and draws the collector's
outlying cells (683) back to within 40 um of the FIFO. The detailed placer
then legalizes them (largest move 35.2 um).

Scan chain ends
---------------

``scan_stitch.tcl`` cut each clock's flops into chains by x, so chain 32
ended in the weight unit at the west of the spine and its output drove
about 600 um to its port. Each chain now takes a band of the clock's flops
by y and runs out from its scan ports and back, west and then east, taking
every other flop on the way out, so it ends beside its output. The ports
stand at x = 580 to 597 um; the last flops of chains 32 to 36 are at
x = 631 to 687 um, where the nearest flops of those bands lie, and those of
the fabric chains, whose flops end at x = 346 um, at 289 to 346 um.

Figures
-------

=====================================  ===============  ===============
setup at SS after placement            before           after
=====================================  ===============  ===============
worst slack                            -256.2 ps        -176.4 ps
total negative slack                   -110,854 ps      -8,610 ps
failing endpoints                      513              69
``scan_out[32]``                       -238.3 ps        +475.5 ps
``scan_out[33]`` to ``[36]``           met              +376 to +479 ps
=====================================  ===============  ===============

At FF both placements meet setup (180.7 and 197.4 ps of slack) and hold
(12.2 ps with ideal clocks). The remaining misses after the fix are the
same loop over a shorter wire: the last slice of stream 1 (x = 411 um)
through the arbiter to the ready of stream 0's last slice, with the
collector 100 um east of both. Placing the last slice of every stream at
the collector, not one share short of it, would shorten that loop further;
it was not run.

After the clock tree and its repair the pair stream paths meet at SS (clock
tree record).

Not checked here: the congestion of the moved slices, which global routing
judges. The placed database predates the ring controller's constant-slice
rewrite of the defect bytes and the tile's views of 08:07, so ``make
top-place`` rebuilds it from synthesis.
