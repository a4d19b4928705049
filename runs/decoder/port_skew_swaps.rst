Port register skew by clock driver swaps (K40f)
===============================================

K40f's whole sign-off run after the timing ECO and the hold swaps
(``eco_vt_hold``) failed only the clocks check, on port register skew at
SS in func and mbist:

.. code-block:: text

   port_skew/func/SS/clk  0.062745 ns (at most 0.0625),
       u_pair_collect/u_fifo/store_q[8][8]$_DFFE_PP_/CLK at 0.4946, mean 0.5574;
       3 of 693 port registers over

What the check measures
-----------------------

The figures of sign-off's timing report (``sta.tsv``) show the mean
(0.557364 ns) to be the mean arrival of all 6,624 registers of ``clk``,
not of the port registers alone, each taken midway between its early and
late latency: the same measure as the SDC helper's ``mean_clock_arrival``
that sets the port budgets. The earliest register of ``clk`` in the whole
design is the port register ``store_q[8][8]``.

A session of ours (SS libraries, sign-off's ``SS.spef``, the func SDC)
computes the latencies with the SDC helper's ``::clock_arrival::latencies``
and takes as port registers those that a data input reaches and those that
start a path to an output, macros aside. It found 694 port registers (sign-off
693) and the same three over the limit with the same figures:

.. code-block:: text

   clk registers 6624 mean 557.3636 ps, port registers 694
   port -62.74 u_pair_collect/u_fifo/store_q[8][8]$_DFFE_PP_/CLK
   port -62.58 g_pair[4].g_stage[1].u_slice/out_data[27]$_DFFE_PP_/CLK
   port -62.57 u_pair_collect/u_fifo/store_q[9][7]$_DFFE_PP_/CLK

The fix (flow/decoder/eco_vt_hold.tcl)
--------------------------------------

The ``vt_hold`` stage (``flow/decoder/eco_vt_hold.tcl``) gained a first
session, ``VT_MODE=port``: at both loaded corners it measures each port
register against its clock's mean as above and swaps the clock driver of
each register outside the limit less 5 ps (57.5 ps for ``clk``) one
flavour slower where the register is early, one faster where it is late.
A flavour keeps the footprint and pins, so no wire changes. The swaps are
applied to the routed database read afresh, and the hold swaps are then
chosen on that result, so that they see the later capture clock. The check
session prints the port skew left at each corner, and the count of Liberty
slew and capacitance limit violations.

Tried on K40f's final database in a scratch folder (tile views of the
46.08 um notch tile loaded; not signed off):

.. code-block:: text

   eco_vt_hold before: worst setup 43.64 ps, worst hold 3.01 ps
   eco_vt_hold: 2683 port registers                      (clk, hclk and tck)
   eco_vt_hold before: port skew clk at slow -62.74 ps at u_pair_collect/u_fifo/store_q[8][8]$_DFFE_PP_/CLK (limit 62.5), 3 over
   eco_vt_hold before: port skew clk at fast -42.92 ps at u_pair_collect/u_fifo/store_q[8][8]$_DFFE_PP_/CLK (limit 62.5), 0 over
   eco_vt_hold: port, u_pair_collect/u_fifo/store_q[9][8]$_DFFE_PP_/CLK at -61.49 ps (clk at slow): clkbuf_leaf_107_clk_regs BUFx12_ASAP7_75t_L to BUFx12_ASAP7_75t_R
   ... (7 leaf buffers, LVT to RVT: leaves 103, 104, 105, 107, 110, 165, 166)
   eco_vt_hold: 7 swaps applied
   check session:
   eco_vt_hold before: worst setup 43.64 ps, worst hold 3.01 ps
   eco_vt_hold before: port skew clk at slow -54.57 ps at u_pair_collect/u_fifo/store_q[8][21]$_DFFE_PP_/CLK (limit 62.5), 0 over
   eco_vt_hold before: port skew clk at fast -39.04 ps at u_pair_collect/u_fifo/store_q[8][8]$_DFFE_PP_/CLK (limit 62.5), 0 over
   eco_vt_hold: 0 slew and 0 capacitance limit violations

Both corners' figures before the swaps are sign-off's (62.745 ps at SS,
42.918 ps at FF). ``store_q[8][8]`` went from -62.74 to -52.98 ps at SS
(a session of SS alone with the func SDC read the same -54.57 ps worst):
the RVT leaf buffer delays its registers by about 10 ps there. Setup and
hold did not move at the figures printed.

Two faults of the first version, each seen on this database and mended:

- The session leaves ``scan_en`` and ``test_mode`` free for hold repair,
  where func holds them at 0, so the scan inputs reached every scan flop
  and all of them counted as port registers: the check reported
  ``g_pair[4].g_stage[1].u_slice/out_data[5]`` at -57.19 ps, no port
  register in func, and at FF a collar register at +52.51 ps. The scan
  inputs are now left out.
- The check also asked the timer for its fanout violation count, and
  openroad crashed there (signal 11 in ``CheckFanouts::check``); that
  count is left out.

Limits of this fix: it moves a leaf by one flavour step, about 10 ps at
SS, so a register more than about 15 ps over the target keeps its miss;
and TT, which the stage does not load, is not measured (it lay between SS
and FF on K40f: 49.6 ps).

Whole sign-off run on K40f with the port swaps (K40p)
-----------------------------------------------------

K40p is K40f's final database with the 7 swaps above, taken through the
flow's final stage again (``do-finish``, ``do-gds``) with the views and
GDS of the tile that K40f was built on (the 46 um notch before commit
86d8bd4; ``-D tile_views=... -D tile_gds=...``, the variable that commit
49d6970 adds). ``signoff run signoff/decoder.toml`` in full, without
``--record``, about 68 minutes:

.. code-block:: text

   SIGNOFF FAIL decoder: 27 passed
   FAIL clocks      pending/*: nothing fails under the pending row decoder:clocks: remove the row
                    (all 33 port register skew and clock slew items pass)
   OPEN placement, macros   the tool items (bounding boxes of the L tiles)
   PASS slack       setup +43.642 ps, hold +3.009 ps
   PASS electrical  19 of 19 items
   PASS drc, lvs, routing, ir, power (87.454 mW), record (18 of 18 within
        the record's tolerance), and the function and logic checks
   cell area 7,056.6 um2

So the clocks check passes on K40p, and its only failure is the stale
pending row, which is now removed: with it removed, the same run would end
in SIGNOFF OPEN, open only on the two tool items. ``make floorplan-check``
still fails on K40p, on the 1.984 um SRAM halos of the old notch. The
sign-off output was in the build folder of a machine that was then
replaced; the figures above are those read from it then.

The tool items were tried again with signoff 1.6d on K40f (``--only
placement,macros``): the same failures as before (placement padding at 8
tiles; 19,400 overlaps), so both rows stay.
