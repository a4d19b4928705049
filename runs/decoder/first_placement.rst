Top first placement at 1.25 ns
==============================

The top was taken through synthesis, floorplan, global and detailed
placement by ``make top-place DECODER_CORES=8`` on the tile engineer's
abstract (169.992 x 68.04 um, slow, fast and typical views), with the fixes
of the placement stall record. Global placement converged at an overflow of
0.100 in 375 iterations and 236 s; detailed placement moved no cell more
than 34.8 um and ``check_placement`` was clean.

.. image:: floorplan.png

The picture, drawn from the placed database by ``make top-picture``, shows
the tiles' outlines, each SRAM in its notch with the collar cells (green)
beside it, and the spine's units in colour. The fabric and shadow weight
registers with the weight unit fill the spine over tiles 0 and 2, and the
ring controllers, MBIST, write bus slices and pair collection lie east of
them.

========================================  ==================================
figure                                    value
========================================  ==================================
die                                       731.61 x 180.08 um
spine, channels                           29.97 um, 11.88 um
standard cells on rows                    43,080
``scripts/check_floorplan_top.tcl``       730 passed, 0 failed
early sign-off                            SIGNOFF PARTIAL: lock, placement
                                          (taps), exceptions, constrained,
                                          sdc passed
========================================  ==================================

Timing
------

Setup was read at SS with the functional constraints, ideal clocks, 40 ps
of uncertainty, 5% derates and the flow's placement estimate of the wires
(``estimate_parasitics -placement`` with the platform's layer RC):

.. code-block:: text

   tns max -110149.71
   wns max -288.97
   worst slack min 38.02

==========================================================  ==========  =========
group (start to end)                                        worst       endpoints
==========================================================  ==========  =========
``g_pair[0].g_far.u_collect_slice`` to ``u_pair_collect``   -289.0 ps   512
``u_weight_unit`` to ``scan_out[32]``                       -238.3 ps   1
``g_pair[1].g_far.u_collect_slice`` to itself               -3.1 ps     12
``u_tile1`` to ``scan_out[7]``, ``u_tile0`` to              -7.0 ps,    2
``scan_out[3]``                                             -2.6 ps
==========================================================  ==========  =========

The port budgets hold: ``pr_valid`` has 25 ps to spare and the readout
inputs over 400 ps.

The worst path is in the RTL of the pair collection. It starts at the
collect slice of tile 0 (``out_valid``), which the placer puts beside the
tile at x = 128 um, and ends in the storage of the 16-entry FIFO at
x = 500 um, in one cycle:

==============================================  =========
step                                            delay
==============================================  =========
clock to output of the slice's ``out_valid``    66 ps
wire and buffers to the arbiter                 285 ps
round-robin priority chain (five gates)         180 ps
grant buffer tree (fanout 45, then 18)          364 ps
8:1 data mux                                    114 ps
wire and six buffers to the FIFO                340 ps
FIFO write select                               128 ps
required, after 40 ps uncertainty and setup     1,187 ps
==============================================  =========

The round-robin grant is computed from the slices' valid bits and used in
the same cycle to select the data word and write the FIFO, so arbitration,
a 32-bit 8:1 mux and the FIFO's write decode share one cycle, and the grant
fans out to 256 data mux inputs and the write enables. The far slices of
tiles 0 to 3 are one register each and add no cut between column 0 and the
FIFO, about 370 um away. The same grant drives the ready of every slice,
which gives the smaller misses into ``g_pair[1].g_far.u_collect_slice``. A
cut after the arbiter (a registered grant and data word ahead of the FIFO
write), or a second far slice halfway along the spine, would remove it.
No exception was added.

``scan_out[32]`` is not an RTL path: chain 32 ends in the weight unit at the
west of the spine, and its output buffer drives 104.5 fF over about 600 um
to its port in the east half of the south edge (774 ps of wire). The chain
order of ``scan_stitch.tcl``, which sorts by x only, is to end each chain
near its port. The tile chains 3 and 7 miss their 40% output budget by a
few picoseconds on the way from the tile's spine edge to the south edge.

Hold is not repaired before the clock tree; its worst figure (38 ps, ideal
clocks) is given only for completeness.

Crossings
---------

The crossings check reads the final database, which does not exist yet, so
it cannot run from the committed configuration. A scratch copy of it, with
the placed database as ``files.odb``, passed all 13 items in func and mbist
(shift is not searched). The entries for ``trst_n`` (other) and for the tied
pair word bits 6 to 4 of each tile (static) are taken on their reasons.

Not done or not checked: the congestion of this placement by the global
router, the clock tree, the SRAM clock detach and reattach (written in
``cts_pre.tcl`` and ``post_cts.tcl``, not yet run), the fast corner, and
``RSZ-0020 found 2 floating nets`` in the resize step.
