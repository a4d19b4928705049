Top clock tree and its repair
=============================

The tree is built by ``make top-cts`` from the placed database of the pair
slice placement record: BUFx12 throughout, the platform's clock wire
estimate replaced by M5's (``set_wire_rc -clock -layer M5``), the SRAM clock
pins detached before the tree and hung on the leaf net of their read
registers after it, the constraints read again with ``clock_tree_built``,
then setup and hold repair at SS and FF with a hold margin of 20 ps. The
tree builder balances the tiles' clock pins to their Liberty insertion delay
(``max_clock_tree_path`` 183 ps at SS, 114 ps at FF).

It took four runs to a database.

First run: ``EST-0104``
-----------------------

.. code-block:: text

   [INFO RSZ-0094] Found 6132 endpoints with setup violations.
   [ERROR EST-0104] inconsistent parasitics state

Connecting the SRAM clock pins changed the netlist after the last
estimate. ``post_cts.tcl`` now estimates again before the repair. The 6,132
setup endpoints were mostly the scan enables: the flow's constraints leave
``scan_en`` and ``test_mode`` free so that shift paths get hold repair, and
so their 500 ps input budget, counted from the core clock's mean arrival,
was timed to 9,000 enables across the die and into the fabric flops at
1.25 ns. Both are constants in every sign-off mode. ``post_cts.tcl`` gives
them a setup false path, in the flow's session only, with its reason.

Second run: ``RSZ-0060``
------------------------

.. code-block:: text

   [INFO RSZ-0046] Found 8258 endpoints with hold violations.
       final |  0 | 11025 |  0 | +0.8% | -33.401 | -1660.377 | g_memory[3].u_collar/wl_data[57]$_DFFE_PP_/SI
   [ERROR RSZ-0060] Max buffer count reached.

The hold misses were shift paths. The tree builder puts the clock gates on
the macro tree with the tiles, and the registers behind them (the shadow,
snapshot and MBIST sequence registers, 1,900 flops) arrived 226 ps before
the free registers at SS in a trial tree. The chains, ordered by place,
stepped between the two about every other flop. A trial with
``-balance_levels`` printed ``CTS-0132 -balance_levels is obsolete``, and
one with ``-no_insertion_delay`` made hold worse (-201 ps at SS).

``flow/decoder/scan_restitch.tcl`` now walks each chain after the tree,
keeps its flops and its last flop, and reorders the rest so that each clock
gate's flops form one run and each run goes out from the scan ports and
back along its leaf clusters. In the trial tree this took the hold misses
from 736 to 81 endpoints at SS and from 2,011 to 745 at FF (0 ps margin,
placement parasitics). Most of those left are SRAM inputs, whose clock pin
hangs on a leaf of the collar's read register.

Third run: ``DETAIL_PLACEMENT_ARGS``
------------------------------------

Hold repair converged (9,458 buffers, worst 20.0 ps against the 20 ps
margin), and the legalization after it stopped: the flow drops the
placement stage's variables in the clock tree stage. The clock tree
section now carries the same reach as ``DECODER_LEGALIZE_ARGS``.

Fourth run
----------

.. code-block:: text

   [INFO RSZ-0094] Found 96 endpoints with setup violations.
       final |  1 |   34 |  1 |  0 | 1 | +0.0% |  1.068 | ... | scan_out[6]
   [INFO RSZ-0046] Found 7266 endpoints with hold violations.
       final |  0 | 9458 |  0 | +0.7% | 20.001 | 0.000 | u_ahb_regs/g_cal[24].value[28]$_SDFF_PN1_/SI
   [INFO RSZ-0032] Inserted 9458 hold buffers.
   max displacement           26.0 u

The collar cells are fixed while ``cts.tcl`` legalizes the new clock
buffers with the tiles as blocks, and the tiles are cover cells while
``post_cts.tcl`` legalizes the repaired cells (``notch_cells.tcl``).

Figures
-------

Read from the database in one session a corner with the functional
constraints, propagated clocks, M5 clock wires and placement parasitics:

==========================  ===============  ===============
after the tree and repair   SS               FF
==========================  ===============  ===============
worst setup slack           -12.0 ps         +184.8 ps
total negative slack        -32.3 ps         0
failing setup endpoints     3                0
worst hold slack            +34.5 ps         +9.2 ps
==========================  ===============  ===============

The three setup misses are ``scan_in[2]``, ``[4]`` and one more into tiles 0
and 1, whose pins lie 400 um from the scan ports in the east half of the
south edge. The pair stream paths meet. At SS the core clock reaches the
registers and SRAM pins at 511 to 704 ps and the tiles' clock pins at
363 ps, which with the tiles' 158 to 183 ps inside puts their flops at 521
to 546 ps. The fabric clock has 132 ps of hold skew between its clock-gated
registers.

Not checked: flat timing across the tiles, and slack with global route or
extracted parasitics.
