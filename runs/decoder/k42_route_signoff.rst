K42: K41's flow at 14 threads, slew swaps, whole sign-off run
==============================================================

Run
---

The machine was replaced, and the build folder started empty. The tile
was rebuilt and signed off first (``decoder_tile/notch_height``, section
"Rebuild at 14 threads"). The top was then built from synthesis with
``make top-final``: flow at commit d5f3de4, 14 threads, ``DECODER_ECO=0``,
so the route goes straight to the threshold-voltage stage
(``flow/decoder/eco_vt_hold.tcl`` with the slew swaps of commit 6f05d68)
and the final stage. Synthesis to GDS took 1 h 20 min.

Global and detailed route
-------------------------

The route repeated K41 (``k41_notch_route``, 8 threads) to the figure:
global route with no overflow, 313 hold buffers from its repair, worst
setup +4.24 ps on the estimate. The detailed router's seven passes left
17,260, 2,083, 1,348, 35, 2, 2 and 0 violations:

.. code-block:: text

   [INFO DRT-0267] cpu time = 09:11:25, elapsed time = 00:45:44, memory = 15389.90 (MB), peak = 20321.31 (MB)
   Total wire length = 619040 um.
   Total number of vias = 563847.

Threshold-voltage stage
-----------------------

.. code-block:: text

   eco_vt_hold before: worst setup 12.70 ps, worst hold -2.43 ps
   eco_vt_hold port: 4 slew and 0 capacitance limit violations, at 4 pins: {g_pair[1].g_stage[3].u_slice/_275_/Y}
     {u_ahb_regs/g_cal[24].value[21]$_SDFF_PN1_/SI} {u_ahb_regs/g_cal[37].value[18]$_SDFF_PN1_/SI} u_pair_collect/_0813_/A2
   eco_vt_hold: limit, g_pair[1].g_stage[3].u_slice/_275_/Y: ... INVx1_ASAP7_75t_R to INVx1_ASAP7_75t_L
   eco_vt_hold: limit, u_ahb_regs/g_cal[24].value[21]$_SDFF_PN1_/SI: u_ahb_regs/g_cal\[24\].value\[11\]$_SDFF_PN1_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_SL
   eco_vt_hold: limit, u_ahb_regs/g_cal[37].value[18]$_SDFF_PN1_/SI: u_ahb_regs/g_cal\[32\].value\[30\]$_SDFF_PN1_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_SL
   eco_vt_hold: 3 swaps written to .../5_route_vt_port.swaps
   eco_vt_hold plan_before: 0 slew and 0 capacitance limit violations, at 0 pins:
   eco_vt_hold: 14 cells swapped, worst hold in this session 3.04 ps
   eco_vt_hold: 11 swaps written to .../5_route_vt.swaps
   eco_vt_hold before: worst setup 12.70 ps, worst hold 3.04 ps      (check session)
   eco_vt_hold check: 0 slew and 0 capacitance limit violations, at 0 pins:

The port session's three swaps cleared all four pins (the fourth,
``u_pair_collect/_0813_/A2``, was no longer over once the others were
swapped); the hold session chose 11 swaps and drove no pin over a limit.
Port register skew was inside the limit with no swap (clk at SS 50.99 ps,
at FF 45.68 ps; limit 62.5 ps).

Floorplan check
---------------

``make floorplan-check`` on the final database:

.. code-block:: text

   notches: 19403 instances inside the tiles' notches, 0 over an L
   layers: 50445 routed signal nets read
   floorplan checks: 51177 passed, 0 failed
   FAIL: g_memory\[0\].u_collar/_330_ (INVx1_ASAP7_75t_R) at (80.99, 148.50) lies over the L of u_tile0   (the bad copy)

The SRAM halo rule passes on this notch: each SRAM with its 2 um halo lies
inside its notch.

Sign-off
--------

``signoff run signoff/decoder.toml --record --out build/signoff/decoder``
(signoff 1.6d, about 30 minutes):

.. code-block:: text

   OPEN  placement    3 of 4 items passed
           fail legal: check_placement: padding (8): u_tile0, u_tile1 and 6 more [open: tool: ...]
   OPEN  macros       10 of 11 items passed
           fail overlap: 19403 overlaps: g_memory[0].u_sram/u_macro and u_tile0 at (7.992, 114.48), ... [open: tool: ...]
   PASS  electrical   19 of 19 items passed
   PASS  slack        63 of 63 items passed
   FAIL  clocks       30 of 33 items passed
           fail slew/func/TT: 73.66 ps (at most 60), u_ahb_regs/g_cal[9].value[22]$_SDFF_PN1_/CLK; 6 of 8618 pins over
           fail slew/shift/TT: (the same)
           fail slew/mbist/TT: (the same)
   PASS  ir, lvs, routing, drc, power and every function and logic check
   figures: ... cell_area_um2=7088.3 wire_length_um=6.1904e+05 power_mw=87.53 period_ns=1.25
     setup_slack_ns=0.012704 hold_slack_ns=0.00304 timed_endpoints=55686 exceptions=15 excepted_endpoints=12738
   SIGNOFF FAIL decoder (not signed off): 26 passed; failed: clocks; open: placement, macros

Static IR drop: 1.43% on VDD and 1.50% on VSS. With ``--record`` the run
wrote its figures to ``runs/signoff.csv`` (landed with commit 17729ac).
The two tool items were tried again with this signoff version, as asked:
the same result as on K40f.

Diagnosis of the clock slew
---------------------------

All six pins are on one net, ``clknet_2_2__leaf_u_ahb_regs/g_cal[9].gated_clk``:
a ``BUFx12_ASAP7_75t_L`` at x = 272.6 um drives a dummy load and seven
calibration registers from x = 226.0 to 321.5 um, 95 um along the spine.
A probe (TT Liberty, sign-off's TT SPEF, func constraints) read the same
73.66 ps and tried other drivers in place:

.. code-block:: text

   BUFx12_ASAP7_75t_L (as built)  73.66 ps
   BUFx12_ASAP7_75t_SL            71.98 ps
   BUFx16f_ASAP7_75t_L            70.32 ps
   BUFx24_ASAP7_75t_L             69.13 ps

The slew is set by the wire, so no driver swap or resize mends it. On
the same database the placement estimate (SS, clock wires on M5, as the
tree stage reads it) put the net at 46.9 ps, under the tree stage's 50 ps
split limit. Over the 573 clock nets, routed TT slew over estimated SS slew
was 0.83 at the median and 1.57 at most (this net). Splitting at 35 ps on
the estimate would have caught every net that routed over 55 ps, but
would have split 191 nets.

Decision
--------

The timing ECO (``flow/decoder/eco_timing.tcl``) splits clock nets over
50 ps at SS with extracted wires, and it is on again (``DECODER_ECO`` 1,
commit 0900626). Its first run on K42 stopped at the first split: the tree
stage's own split buffers already held the names ``clksplit_buf_N``. The
ECO now renames those with the prefix ``cts_`` first (commit 17729ac), and
its run continues as K43 (``k43_eco_signoff``).
