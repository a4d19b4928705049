Collar clock leaves in their notch strips, SRAM clock buffers, repair margins (K40f)
===================================================================================

K40f is the top rebuilt from the floorplan with the supply-rail fix of
``flow/decoder/pdn.tcl`` (commit a234f7a) and three changes after the
placement, all aimed at misses of K40e's sign-off run
(``full_rebuild``):

- clock slew at the collar registers, 127 to 175 ps at TT (limit 60);
- slew at SS, 224 pins over the 320 ps limit;
- supply shorts of the collar rows' M2 rails to the SRAMs (the rail fix).

Cause of the collar clock slew
------------------------------

Read on K40e's final database with sign-off's TT parasitics: the leaf
``clknet_leaf_57_clk_regs`` (BUFx12 at 359.9, 113.1 um) drove 24 collar
registers of ``g_memory[2]`` in the notch strip at x 335.9 to 341.1 um, y
116.5 to 145.3 um, and the SRAM's clock pin (25 fF in its Liberty). Its
wire: 6.4 um of M2, 37.5 of M3, 13.8 of M4, 14.5 of M5, 13.7 of M6, 45.7 fF
in all; 15 ps of slew at the buffer, 148 ps at the SRAM's pin and 175 ps at
the registers, 57 to 59 ps of wire delay. Two causes:

- The clock stage's own legalization ran with the tiles as blocks, so it
  took the notch strips under each tile's bounding box as occupied, and the
  strips are exclusive regions of the collar cells: every collar leaf buffer
  went to the first free row outside the box, the tile's corner at the
  spine (x 359.856 is the tile's east edge, y 113.13 the row below it),
  although the strip's rows were half empty (45.6 of 95.7 um2 used between
  y 116 and 146 um).
- ``flow/decoder/post_cts.tcl`` hung each SRAM's clock pin on the leaf net
  of its read register, a net that the tree builder had sized for 24 flops.

Changes (commit 74b4488)
------------------------

- ``flow/decoder/cts_pre.tcl``: the clock stage's legalization runs with the
  tiles as cover cells (as the global route stage already did), and each
  clock buffer that drives mostly one collar's cells joins that collar's
  group, with the tree's dummy loads on its net. The stage printed 30 such
  buffers; after the tree their farthest register lies 6 to 26 um away.
- ``flow/decoder/post_cts.tcl``: each SRAM's clock pin gets a BUFx12 of its
  own on the input net of its read register's leaf buffer, placed in the
  strip at the pin's height, so that it is clocked with its read register.
- Repairs of design after the tree and at global route aim 20% under the
  slew and capacitance limits (``DECODER_REPAIR_MARGIN``; the placement
  stage keeps its own).

Clock slew before routing
-------------------------

``flow/decoder/clock_slew_probe.tcl`` (placement estimate of the wires, kit
Liberty at TT, the func constraints; commit 0d9c156) on the two databases:

.. code-block:: text

   K40e 4_cts.odb:   422 of 8682 clock pins over 60 ps, worst 208.1 ps at g_memory[7].u_collar/wl_data[56]
   K40f 5_1_grt.odb:  23 of 8688 clock pins over 60 ps, worst 118.0 ps at u_tile0/clk

The probe counts macro clock pins too. Of K40f's 23, 8 are the tiles'
clock pins (the tree's macro leaves, two tiles each) and 15 are registers on
two nets: ``clknet_3_4_0_hclk_regs`` (8 pins; a level-3 hclk buffer that
drives 9 registers over 72 um, 10 um east of the easternmost) and
``clknet_leaf_38_u_cfg_shadow/shadow_clk`` (7). Sign-off's clock slew
check did not list the tiles' clock pins on K40e, where its own TT
extraction gave them 70 to 139 ps.

Global route
------------

No overflow; 712,341 um (K40e: 740,500). The stage's repair of design found
161 slew misses under the margin and inserted 248 buffers in 155 nets
(K40e, no margin: 171 buffers); repair of timing found 2 setup misses
(worst -6.6 ps) and mended them, and 342 hold endpoints under the 10 ps
margin, for 184 hold buffers (K40e: 163). Worst setup at the stage's end:
+47.31 ps.

Detailed route
--------------

``make top-route`` (14 threads; 2 h 27 min, beside a niced drc run of
K40e for most of it; peak 19.9 GB). Markers pass by pass, and the result:

.. code-block:: text

   16,746   1,859   1,264   42   4   1   1   0          607,365 um, 561,045 vias
   (K40e: 17,443   2,231   1,296   50   0              636,953 um, 577,693 vias)

Final stage
-----------

``make top-final DECODER_ECO=0`` (the timing ECO left out for time, as on
K40e): worst setup +38.73 ps (K40e: +18.93), TNS 0; the flow's own drop
analysis, over its own sources, 1.33% on VDD and 1.30% on VSS.

Whole sign-off run
------------------

``signoff run signoff/decoder.toml --record --out build/signoff/decoder``
on the final database (all cores; 46 minutes to the routing check, drc the
last at 60 minutes):

.. code-block:: text

   PASS  lock size design structure bench equiv crossings coverage gatesim
         power parasitics corners grid rtl mutants exceptions constrained
         sdc ir lvs
   OPEN  slack       hold/MODE/FF: -13.635 ps in func and shift (38 of
                     16,790 endpoints, worst u_cfg_shadow/shadow_spatial[0]
                     to g_memory[0].u_sram wd_in[32]); -6.593 ps in mbist
                     (25, g_cluster[0].u_mbist_slice/mb_cmd_out[1] to
                     g_memory[3].u_sram we_in). Setup passes everywhere.
   OPEN  electrical  slew/MODE/SS: 8 pins over 320 ps, worst 364.4 ps at
                     u_ahb_regs/g_cal[36].value[8] SI (K40e: 224, 406.9 ps);
                     none at TT or FF
   OPEN  clocks      slew/MODE/TT: 123.25 ps at u_ahb_regs/hresp, 17 of
                     8,618 pins (K40e: 174.75 ps, 340); port_skew/func and
                     mbist at SS and TT: 95.5 and 71.7 ps (limit 62.5) at
                     u_pair_collect/u_fifo/store_q[10][8]
   OPEN  placement, macros   the tool items (bounding boxes of the tiles)
   FAIL  routing     only pending/*: the row of K40e's supply shorts is
                     stale; the router's rules, opens, shorts and inside pass
   PASS  ir          1.43% on VDD, 1.50% on VSS at the bumps
   PASS  drc         3 of 3 items, 3608 s: no marker outside the 20 rules
                     that stock blocks break (275,182 there), 296 of 1,480
                     windows
   SIGNOFF FAIL decoder (not signed off): 23 passed; failed: routing; open:
   placement, macros, slack, clocks, electrical
   figures: cell_area_um2=7010.1 wire_length_um=6.0737e+05 power_mw=87.411
   setup_slack_ns=0.03873 hold_slack_ns=-0.013635 timed_endpoints=55686

The rail fix removed the 24 supply shorts, and the collar leaves and SRAM
buffers took the clock slew at the collar registers under the limit: no
collar register is among the 17 pins. What is left:

- Clock slew on two spine nets. ``clknet_3_4_0_hclk_regs`` is a level-3
  buffer of the hclk tree that drives 9 registers over 72 um, all west of
  it; the clock slew probe on the global route database put 8 of them and
  7 registers of ``clknet_leaf_38_u_cfg_shadow/shadow_clk`` over the limit.
- Port skew: ``store_q[10][8]`` hangs on ``clknet_4_12__leaf_clk_regs``,
  the net that drives eight leaf buffers, so it is clocked a buffer early.
  K40e's tree had no such register on a port path.
- Hold at FF and the 8 slew pins at SS: the route's result before the
  timing ECO.

The timing ECO timed without wires
----------------------------------

Run in pieces on K40e's and K40f's routed databases to try the clock
edits before an ECO, ``flow/decoder/eco_timing.tcl`` printed worst setup
+329.0 ps and hold -53.56 ps on K40e's route, where sign-off reads +18.93
and -10.548 ps, and ``report_net`` gave every net 0 fF of wire:
``extract_parasitics`` keeps its result in the extractor, and the timer
reads extracted wires only from a SPEF. The script now writes the
extraction as SPEF and reads it for each corner; it then printed +18.93
and -10.55 ps on K40e's route and +38.73 and -13.63 ps on K40f's, equal to
the final report and sign-off. K40c's and K40d's ECO figures (hold +10.0
ps in their sessions) are therefore those of a netlist without wires; their
records carry a correction.

With that fixed, the ECO's first steps on K40f's route (commit a736251 and
the releaf step of the next commit), stopped before the repair:

.. code-block:: text

   clock_releaf: u_pair_collect/u_fifo/store_q[10][8] from clknet_4_12__leaf_clk_regs to clknet_leaf_103_clk_regs (6.75 um)
   eco_timing: 1 registers moved from upper tree levels to a leaf
   clock_split: clknet_3_4_0_hclk_regs (128.1 ps, 9 sinks, ...): 4 sinks to clksplit_buf_10
   clock_split: clknet_leaf_38_u_cfg_shadow/shadow_clk (69.1 ps, 24 sinks, ...): 12 sinks to clksplit_buf_8
   ... 35 nets in all over 50 ps at SS, most of them leaves of the
   calibration registers' gated clocks (50 to 94 ps)

``make top-eco`` on K40f (14 threads) was then started and stopped in its
detailed route, which would have ended past the session's time. Before
the route its log read:

.. code-block:: text

   eco_timing before, both corners:   worst slack max 38.73   min -13.63
   eco_timing: 1 registers moved from upper tree levels to a leaf
   eco_timing: 41 clock nets split
   RSZ-0034 Found 72 slew violations.      RSZ-0038 Inserted 82 buffers in 67 nets.
   RSZ-0046 Found 305 endpoints with hold violations.   RSZ-0032 Inserted 408 hold buffers.
   worst slack min 10.01
   eco_timing: 538 new or resized cells

The hold figure after the repair counts the new clock nets and buffers
without wires (their nets are not in the SPEF); only an extraction after
the ECO's route tells. No ECO database of K40f exists.
