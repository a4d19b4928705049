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
