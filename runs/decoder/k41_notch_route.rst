K41: the top on the 46.08 um notch, routed without the timing ECO
=================================================================

Run
---

The top rebuilt from synthesis on the tile with the 46.08 um notch
(``decoder_tile/notch_height``), flow at commit 9ad6a96 up to the route,
8 threads (``DECODER_CORES=8``), ``DECODER_ECO=0``: the route's result
goes straight to the threshold-voltage stage (``flow/decoder/eco_vt_hold.tcl``
as at commit 41911e8, with the port session) and the final stage. The
clock tree stage of this flow moves registers off upper tree levels,
splits clock nets over 50 ps at SS, and its repairs see 25 ps more hold
uncertainty at the SRAM clock pins.

Global and detailed route
-------------------------

Global route: no overflow, 313 hold buffers from its repair, worst setup
+4.26 ps on the estimate. The detailed router (8 threads) took 1 h 59 min
with a peak of 20.4 GB and ended with no violation:

.. code-block:: text

   0 violations, 619,040 um of wire, 563,847 vias

(K40f's route: 636,953 um and 577,693 vias.)

Threshold-voltage stage
-----------------------

The five sessions, each with wires extracted from the routed database:

.. code-block:: text

   before:  worst setup 12.70 ps, worst hold -2.43 ps
   port skew clk at slow -50.99 ps at u_pair_collect/u_fifo/store_q[4][28] (limit 62.5), 0 over
   port skew clk at fast +45.68 ps at u_readout_if/ready_q (limit 62.5), 0 over
   port session: 0 swaps (every port register inside the 57.5 ps target)
   plan: 11 hold swaps
   check:   worst setup 12.70 ps, worst hold 3.04 ps
            4 slew and 0 capacitance limit violations

So on this notch the route alone meets setup, and 11 swaps with no wire
changed mend hold; port register skew is inside the limit at both
corners without a swap. Four pins stay over a Liberty slew limit, which
sign-off's electrical check counts; the stage repaired none of them. Their
names were not read before the machine was replaced.

Against K40f (old notch, with the timing ECO): setup +12.70 ps (+43.64),
hold +3.04 ps (+3.01), port skew at SS 50.99 ps (62.745 before its port
swaps), and no timing ECO, which took about two hours on K40f.

Sign-off
--------

The final stage ran (``6_final.odb`` and GDS). ``signoff run
signoff/decoder.toml --only slack,clocks,electrical`` was started on it,
and the machine was replaced before it ended: no sign-off figure of K41
was read. ``make floorplan-check`` was not run on K41.

What followed
-------------

- The threshold-voltage stage's port session now also swaps the driver of
  each pin over a Liberty slew or capacitance limit one flavour faster, the
  hold session leaves those drivers alone and takes back any hold swap
  that drives a pin over a limit, and the check session names the pins
  (commit 6f05d68). Not yet run on a routed top.
- ``DECODER_ECO`` is 0 and ``DECODER_CORES`` 8 by default, so that
  ``make top-final`` repeats K41.

The new parts of the stage were tried on the tile's clock-tree database
(``4_cts.odb``, both corners' kit libraries, its own SDC; a scratch
session that sources the stage's procedures): with the tile's own limits
the timer counts no violation and the report names no pin; with
``set_max_transition 25`` the report named 107,544 pins, the same as the
timer's count, among them the output port ``scan_out[3]``, whose driver
``scan_out_buffer_3`` (``BUFx2_ASAP7_75t_L``) the stage would take to
``BUFx2_ASAP7_75t_SL``. The first version stopped on that port's line as
unparsed, as it should on a name it cannot resolve, and now takes output
ports.
