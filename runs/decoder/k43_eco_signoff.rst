K43: K42 with the timing ECO, whole sign-off run
================================================

Run
---

K42's routed database (``k42_route_signoff``; route at 14 threads, kept as
``5_route_routed.odb``) through the timing ECO (``flow/decoder/eco_timing.tcl``
at commit 17729ac, ``DECODER_ECO`` 1, hold margin 10 ps, setup margin 5 ps,
clock split over 50 ps at SS), the threshold-voltage stage and the final
stage: ``make top-final`` at commit 17729ac, 14 threads. The ECO took
50 minutes, 46 of them in the detailed route of the whole netlist along
the route stage's guides; the two later stages took 13 minutes.

Timing ECO
----------

.. code-block:: text

   eco_timing before, both corners: worst slack max 12.70, worst slack min -2.43
   eco_timing: 18 split buffers of the tree stage renamed
   eco_timing: 0 registers moved from upper tree levels to a leaf
   eco_timing: 29 clock nets split
   clock_split: clknet_2_2__leaf_u_ahb_regs\/g_cal\[9\].gated_clk (81.1 ps, 7 sinks, ...): 4 sinks to clksplit_buf_4 at 320.908 96.525
   clock_split: clknet_2_3__leaf_u_ahb_regs\/g_cal\[11\].gated_clk (60.5 ps, 7 sinks, ...): 3 sinks to clksplit_buf_29 at 231.723 101.655
   [INFO RSZ-0034] Found 102 slew violations.
   [INFO RSZ-0039] Resized 8 instances.
   [INFO RSZ-0038] Inserted 122 buffers in 95 nets.
   [INFO RSZ-0046] Found 154 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 173 hold buffers.
   [INFO RSZ-0098] No setup violations found
   eco_timing: 332 new or resized cells
   [INFO DRT-0267] cpu time = 08:59:00, elapsed time = 00:45:48, memory = 17228.02 (MB), peak = 22467.68 (MB)
   eco_timing after, both corners: worst slack max 14.95, worst slack min -0.32
   eco_timing: 0 router markers after the ECO

The net that failed K42's clocks check read 81.1 ps at SS with extracted
wires (73.66 ps at TT in sign-off) and was split in two. The detailed
router's passes left 17,788, 2,207, 1,446, 41, 2, 2 and 0 violations
(619,445 um of wire, 568,993 vias).

Threshold-voltage stage
-----------------------

.. code-block:: text

   eco_vt_hold port: 0 slew and 0 capacitance limit violations, at 0 pins:
   eco_vt_hold: 2 cells swapped, worst hold in this session 3.83 ps
   eco_vt_hold: 1 swaps written to .../5_route_vt.swaps          (u_ahb_regs/_11592_ OR2x2_ASAP7_75t_R)
   eco_vt_hold before: worst setup 14.95 ps, worst hold 3.83 ps   (check session)
   eco_vt_hold check: 0 slew and 0 capacitance limit violations, at 0 pins:

Port register skew, clk at SS 50.23 ps, at FF 44.73 ps (limit 62.5 ps): no
swap.

Floorplan check
---------------

.. code-block:: text

   notches: 19403 instances inside the tiles' notches, 0 over an L
   layers: 50769 routed signal nets read
   floorplan checks: 51501 passed, 0 failed

and the copy with a collar cell moved onto an L fails, as it must.

Sign-off
--------

``signoff run signoff/decoder.toml --record --out build/signoff/decoder``
(signoff 1.6d, about 32 minutes):

.. code-block:: text

   OPEN  placement    3 of 4 items passed
           fail legal: check_placement: padding (8): u_tile0, u_tile1 and 6 more [open: tool: ...]
   OPEN  macros       10 of 11 items passed
           fail overlap: 19403 overlaps: g_memory[0].u_sram/u_macro and u_tile0 at (7.992, 114.48), ... [open: tool: ...]
   PASS  electrical   19 of 19 items passed
   PASS  slack        63 of 63 items passed
   PASS  clocks       33 of 33 items passed
           slew/func/TT: 46.214 ps (at most 60), u_cfg_shadow/shadow_spatial[7]$_DFF_P_/CLK; 0 of 8618 pins over
           port_skew/func/SS/clk: 0.050232 ns (at most 0.0625); 0 of 696 port registers over
   PASS  drc          3 of 3 items passed
   PASS  ir, lvs, routing, power, grid, sdc, constrained, exceptions, corners and every function and logic check
   figures: ... cell_area_um2=7119.6 wire_length_um=6.1945e+05 power_mw=87.539 period_ns=1.25
     setup_slack_ns=0.014949 hold_slack_ns=0.003832 timed_endpoints=55686 exceptions=15 excepted_endpoints=12738
   SIGNOFF OPEN decoder (not signed off): 27 passed; open: placement, macros

Static IR drop: 1.43% on VDD and 1.50% on VSS (limit 1.8%). The run's
figures are in ``runs/signoff.csv``.

Every check that sign-off judges passes; the two open items are the tool
rows (bounding-box placement and overlap checks against the L-shaped
tile), for which the project's floorplan check stands in and passes.

Project checks
--------------

``make -k -j4 checks`` on K43's sign-off output and final database, with
the tile's recorded sign-off output (about 20 minutes):

.. code-block:: text

   XCHECK PASS                      (RTL; and the final netlists of both levels)
   VT SHARE PASS: SLVT 0.01% of cells, limit 28%     (tile)
   VT SHARE PASS: SLVT 22.44% of cells, limit 28%    (top)
   SCAN SHIFT PASS                  (tile: 4 chains; top: 40 chains through the tiles, 0 wrong bits)
   flat timing func SS: worst setup slack 14.9 ps, worst hold slack 14.2 ps
   flat timing func FF: worst setup slack 306.7 ps, worst hold slack 0.4 ps
   flat timing shift SS: worst setup slack 79.2 ps, worst hold slack 28.8 ps
   flat timing shift FF: worst setup slack 261.8 ps, worst hold slack 2.5 ps
   flat timing mbist SS: worst setup slack 14.9 ps, worst hold slack 14.2 ps
   flat timing mbist FF: worst setup slack 306.7 ps, worst hold slack 0.4 ps
   MBIST NETLIST PASS               (good SRAMs pass; the stuck cell in SRAM 5 is found)
   ir_maps: 8 tile pictures and summary.txt written to runs/decoder/ir
   floorplan checks: 51501 passed, 0 failed

The IR maps (runs/decoder/ir/summary.txt) put the worst tile placement at
1.14% on VDD (u_tile3) and 1.25% on VSS (u_tile6), the top run's drop at
the tile's pins plus the tile's own. Flat hold at FF, +0.4 ps, is 3.4 ps
under sign-off's hierarchical +3.832 ps. The worst flat hold path (func,
FF) runs from the input port ``scan_in[4]`` to
``u_tile1/u_pair_fifo/store_q[7][25]``, a register inside a tile, which
the hierarchical run sees only through the tile's timing view; it meets.
