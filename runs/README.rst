Runs
====

Every run that decided something has a record in the level's folder. Slack
is at SS with 40 ps of uncertainty and 5% derates; before the clock tree it
uses ideal clocks and the placement estimate of the wires, after routing the
extracted parasitics. Hold is the worst at SS and FF. Area is standard-cell
area. A dash marks a figure that the stage does not give.

.. list-table:: Tile ``decoder_tile``
   :header-rows: 1

   * - Run (record)
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold SS / FF (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - first synthesis at depth 4, then 3 (``first_synthesis``)
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 5,406.8 (46,641 cells)
   * - first placement (``first_placement``)
     - detailed placement
     - +71.9
     - 0
     - -11.1 / -11.9
     - -
     - -
     - 5,710
   * - clock tree (``clock_tree``)
     - clock tree
     - +40.2
     - 0
     - +45.4 / +20.0
     - -
     - -
     -
   * - routing (``routing``)
     - GDS
     - +34.3
     - 0
     - +45.5 / +15.9
     - 0
     - 0
     -
   * - first sign-off (``first_signoff``)
     - sign-off: FAIL in rtl (recoded state registers) and record
     - +34.3
     - 0
     - +45.5 / +15.9
     - 0
     - 0
     -
   * - rebuilt without recoding (``rebuild_without_recoding``)
     - sign-off: PASS
     - +34.0
     - 0
     - +48.9 / +17.0
     - 0
     - 0
     - 5,786 (49,415 cells)

   * - rebuilt on a new machine (``decoder/full_rebuild``)
     - sign-off: PASS
     - +34.0
     - 0
     - - / +17.0
     - 0
     - 0
     - 5,786 (49,415 cells)
   * - notch 46.08 um high, rebuilt from the floorplan (``notch_height``)
     - sign-off: PASS (separate checkout, not recorded)
     - +30.8
     - 0
     - - / +17.0
     - 0
     - 0
     - 5,788.6

   * - notch 46.08 um high, rebuilt on a new machine (``notch_height``)
     - sign-off: PASS, recorded
     - +30.8
     - 0
     - +47.4 / +17.0
     - 0
     - 0
     - 5,788.6
   * - the same layout signed off with the heaviest burst workload (``decoder/heaviest_workload``)
     - sign-off: PASS, recorded (4.7426 mW, IR 0.27% / 0.24%)
     - +30.8
     - 0
     - +47.4 / +17.0
     - 0
     - 0
     - 5,788.6

   * - port buffers at their pins, views without output loads; probe from 0191ccb's synthesis (``decoder/tile_view_loads``)
     - sign-off (not recorded): FAIL on one slew pin (321.3 ps at SS against 320); 27 checks pass
     - +45.9
     - 0
     - - / +17.7
     - 0
     - 0
     - -
   * - first release build, clean at 96ac41e with the repairs 20% under the slew and capacitance limits (``release_build_bed2088``)
     - sign-off: PASS, recorded at 96ac41e and bed2088; ``--release`` PASS (4.7434 mW, IR 0.27% / 0.24%)
     - +30.9
     - 0
     - - / +17.5
     - 0
     - 0
     - 5,790.3
   * - release 1.0 build, clean at d1f43e0; the tile's inputs are those of the first release build (``release_1_0``)
     - sign-off: PASS; ``--release`` PASS; every figure as in the first release build
     - +30.9
     - 0
     - - / +17.5
     - 0
     - 0
     - 5,790.3
   * - tile rebuilt on a new machine from an empty folder at 492fef4, same inputs (``reset_mend_builds``)
     - sign-off: PASS; ``--release`` PASS; setup, hold and IR as in the release 1.0 build, 4.749 mW
     - +30.9
     - 0
     - - / +17.5
     - 0
     - 0
     - 5,790.3

   * - trial tile: power-grid stacks on the tracks, from the floorplan, in a folder of its own (``short_edges``)
     - route and final; ``make short-edges``: 9,648 gaps (738 M3.S.2, M1 unchanged)
     - -
     - -
     - -
     - 0
     - 0
     - -
   * - tile at 10ecfda: M1 and M3 end-of-line spacing in the routing LEF from synthesis, grid stacks on the tracks (``short_edges``)
     - sign-off: PASS (27 passed); ``make short-edges``: no gap (10,472 on the tile of the previous flow)
     - +34.8
     - 0
     - - / +16.3
     - 0
     - 0
     - 5,790.8

.. list-table:: Top ``decoder``
   :header-rows: 1

   * - Run (record)
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold SS / FF (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - floorplan on a stand-in tile and the L experiment (``floorplan``,
       ``l_experiment``)
     - floorplan
     - -
     - -
     - -
     - -
     - -
     - 5,755 (41,811 cells)
   * - placement stall (``placement_stall``)
     - global placement, stopped at an overflow of 0.60
     - -
     - -
     - -
     - -
     - -
     -
   * - first placement (``first_placement``)
     - detailed placement
     - -289.0
     - -110,150
     - +38.0 (SS)
     - -
     - -
     -
   * - second placement, one pair slice per column (``second_placement``)
     - clock tree
     - -176.4
     - -8,708
     - -
     - -
     - -
     -
   * - clock tree, on the placement with the slices spread (``clock_tree``)
     - clock tree
     - -12.0
     - -32.3
     - +34.5 / +9.2
     - -
     - -
     -
   * - global routing (``route_pin_access``)
     - stopped in pin access (DRT-0073 on the tiles' ``wl_data`` pins)
     - -
     - -
     - -
     - -
     - -
     -
   * - third placement, pair collection a cycle ahead (``third_placement``)
     - detailed placement
     - -15.4
     - -15.4
     - +27.6 / +12.3
     - -
     - -
     - 6,960 (54,675 cells, with the tree)
   * - the same, clock tree (``third_placement``)
     - clock tree
     - +0.8
     - 0
     - +38.4 / +13.8
     - -
     - -
     -
   * - global route probe on a trial placement (``global_route_probe``)
     - global route, overflow allowed
     - -
     - -
     - -
     - 280 (M4, all at tile pins)
     - -
     -
   * - fourth placement, pins at the channel mouths (``fourth_placement``)
     - detailed placement
     - +95.6
     - 0
     - +17.0 / +11.7
     - 141 (probe, five iterations; four nets)
     - -
     - 6,768 (53,716 cells)
   * - the same, clock tree and global route (``fourth_placement``)
     - global route, then stopped in the placement check (DPL-0033)
     - +98.7
     - 0
     - +34.3 / +12.4
     - 0
     - -
     -
   * - detailed route, first pass (``detailed_route``)
     - detailed route, stopped after the first pass
     - -
     - -
     - -
     - 0
     - 35,064 router markers
     -
   * - density probe, 0.35 (``density_probe``)
     - detailed route, first pass only
     - +21.1 (tree)
     - 0
     - - / +11.3
     - 0
     - 28,441 router markers
     -
   * - spine grid at the tile's pitch, density 0.50, hold margin 10 ps (``spine_height``, V2)
     - global route, stopped at iteration 25
     - +80.0 (tree)
     - 0
     - - / +3.5
     - 14,252 (horizontal, spine)
     - -
     -
   * - spine 40 um, no rows in channels and strips, density 0.40 (``spine_height``, K40)
     - global route
     - +46.0 (tree)
     - 0
     - +20.2 / +6.7
     - 0
     - -
     - 46,147 cells
   * - K40 detailed route (``spine_height``)
     - detailed route, stopped at the 25th pass
     - -
     - -
     - -
     - 0
     - 58 to 223 router markers, all at the SRAM pins
     -
   * - K40b, SRAMs on the M4 tracks (``spine_height``)
     - detailed route
     - +42.4 (tree)
     - 0
     - +27.9 / +4.7 (tree)
     - 0
     - 0 router markers
     -
   * - K40b final stage (``spine_height``)
     - final report, stopped at the power-grid connectivity check (PSM-0069)
     - -
     - -
     - -
     - 0
     - 0 router markers
     -
   * - K40c, collar rails joined to the grid (``spine_height``)
     - detailed route; the database was then deleted by a repeated route stage
     - +92.3 (tree)
     - 0
     - +28.9 / +2.5 (tree)
     - 0
     - 0 router markers
     -
   * - K40c route repeated (``route_eco_signoff``)
     - detailed route
     - -
     - -
     - - / -59.1 (routed, shift, before the ECO)
     - 0
     - 0 router markers
     -
   * - K40c timing ECO and final (``route_eco_signoff``)
     - sign-off: FAIL (slack, electrical, clocks, lvs, routing, drc; placement and macros as tool items)
     - -428.1
     - -
     - -321.4 / -308.6
     - 0
     - 0 router markers; sign-off drc open
     - 7,023.5
   * - K40d, macro clusters of 20 um, repair at global route (``clock_clusters_grt_repair``)
     - global route
     - +4.84 (global route)
     - 0
     - -
     - 0
     - -
     -
   * - K56, the same with a 56 um spine (``clock_clusters_grt_repair``)
     - global route
     - +12.55 (global route)
     - 0
     - -
     - 0
     - -
     -
   * - K40d detailed route, final without the ECO (``clock_clusters_grt_repair``)
     - final report
     - +18.93 (routed, func)
     - 0
     - +13.05 / -10.55 (routed, func)
     - 0
     - 0 router markers
     -
   * - K40d timing ECO (``clock_clusters_grt_repair``)
     - timing ECO; the machine was replaced during its final stage
     - +290.44 (ECO session, timed without wires)
     - 0
     - +10.01 (ECO session, timed without wires)
     - 0 (GRT-0115 warning)
     - 0 router markers
     -
   * - K40e, both levels rebuilt, final without the ECO (``full_rebuild``)
     - sign-off of layout, timing and lvs: slack (hold at FF), electrical, clocks and routing open; placement and macros as tool items
     - +18.93
     - 0
     - +17.8 / -10.5
     - 0
     - 0 router markers; 24 supply shorts over the SRAMs
     - 7,108.5
   * - K40f, collar clock leaves in the notch strips, SRAM clock buffers, repair margin 20%, rail fix; final without the ECO (``notch_clock_tree``)
     - whole sign-off run: slack (hold at FF), electrical (8 pins at SS), clocks (slew on two spine nets, one port register) open; routing and drc clean (routing failed only on its stale pending row); placement and macros as tool items
     - +38.73
     - 0
     - +17.2 / -13.6
     - 0
     - 0 router markers; drc clean outside the stock rules
     - 7,010.1
   * - K40f timing ECO (``eco_vt_hold``)
     - sign-off stopped by the out-of-memory killer in drc: slack (hold at FF) open, electrical passes
     - +43.64
     - 0
     - - / -7.90
     - 0
     - 0 router markers
     -
   * - K40f hold swaps (24 cells one Vt slower) and final (``eco_vt_hold``)
     - whole sign-off run: clocks (port skew 62.745 ps, limit 62.5) fails; placement and macros as tool items; every other check passes
     - +43.64
     - 0
     - - / +3.01
     - 0
     - 0 router markers; drc passes
     - 7,056.6
   * - K41, on the 46.08 um notch, clock nets split after the tree, SRAM hold margin 25 ps (``decoder_tile/notch_height``)
     - global route; stopped in detailed route for memory
     - +4.24 (estimate)
     - 0
     - +10.03 (estimate)
     - 0
     - -
     - 7,190.2
   * - K40p, K40f's final with 7 port register clock leaves LVT to RVT (``port_skew_swaps``)
     - whole sign-off run: failed only on the stale clocks pending row (clocks passed); placement and macros as tool items; every other check passes
     - +43.642
     - 0
     - - / +3.009
     - 0
     - 0 router markers; drc passes
     - 7,056.6
   * - K41 again, 8 threads, routed without the timing ECO, threshold-voltage stage and final (``k41_notch_route``)
     - final stage; the timing sign-off run was cut off with the machine
     - +12.70 (stage's check, extracted)
     - 0
     - - / +3.04 (stage's check)
     - 0
     - 0 router violations; 4 slew violations in the stage's check
     -
   * - K42, K41's flow at 14 threads with the stage's slew swaps (``k42_route_signoff``)
     - whole sign-off run: clocks fails (73.66 ps of clock slew at TT on one gated calibration clock, limit 60); placement and macros as tool items; every other check passes; floorplan check passes
     - +12.704
     - 0
     - - / +3.04
     - 0
     - 0 router violations; drc passes
     - 7,088.3
   * - K43, K42's route with the timing ECO (29 clock nets split, 122 slew and 173 hold buffers), 1 hold swap, final (``k43_eco_signoff``)
     - whole sign-off run: SIGNOFF OPEN, only placement and macros (tool items) open; clocks, slack, electrical, drc and every other check pass; floorplan check passes
     - +14.949
     - 0
     - - / +3.832
     - 0
     - 0 router markers; drc passes
     - 7,119.6
   * - K44, K43's placement with a buffer at each tile clock pin, SRAM clock branches, chains by leaf, M7 over the tiles for the global router; route, timing ECO (46 clock nets split, 94 slew and 163 hold buffers), 4 hold swaps, final (``k44_clock_structure``)
     - whole sign-off run: SIGNOFF FAIL on slack only (hold -1.046 ps at FF, one endpoint); placement and macros open (tool items); every other check passes; flat timing -7.1 ps hold at FF
     - +15.57
     - 0
     - +16.7 / -1.046
     - 0
     - 0 router markers; drc passes
     - 7,058.7
   * - K44 with the threshold-voltage stage's leaf swap (one leaf buffer LVT to SLVT), final (``k44_clock_structure``)
     - whole sign-off run: SIGNOFF OPEN, only placement and macros (tool items) open; slack and every other check pass; flat timing -7.1 ps hold at FF
     - +15.57
     - 0
     - +16.7 / +4.272
     - 0
     - 0 router markers; drc passes
     - 7,058.7
   * - first release build: clean build of 96ac41e (tile views without output loads, tiles' arcs at 0.92 early in the flow), threshold-voltage stage again at bed2088 with 16 rounds, final (``release_build_bed2088``)
     - whole sign-off run: SIGNOFF FAIL on clocks only (one register clock pin at 69.968 ps at TT against 60); placement and macros open (tool items); flat timing +3.0 ps hold at FF in every mode
     - +10.428
     - 0
     - +12.8 / +3.004
     - 0
     - 0 router markers; drc passes
     - 7,052.9
   * - release 1.0 build: clean build of d1f43e0 (clock split at the cut where the wider part spans least), final; sign-off again at c12149c without the stale slew row (``release_1_0``)
     - whole sign-off run: SIGNOFF OPEN, only placement and macros (tool items) open; ``--release`` fails only placement and macros; every project check passes; flat timing +3.0 ps hold at FF, +0.4 ps setup at SS
     - +0.447
     - 0
     - +19.6 / +3.358
     - 0
     - 0 router markers; drc passes
     - 7,049.7
   * - first layout of the mended RTL (797784e), from synthesis at 34acef2 (``reset_mend_builds``)
     - whole sign-off run: SIGNOFF FAIL on rtl (a recoded state register), crossings (reset synchronizer's first stage read by the hold count) and levels (a source edited during the run); placement:legal and macros:overlap open as tool items, every other item of both checks passes
     - +5.002
     - 0
     - - / +3.141
     - 0
     - 0 router markers; drc passes
     - 7,332.2
   * - third layout of the mended RTL: clean build of 2716271 (flow inputs of 09d49af) on a new machine (``reset_mend_builds``)
     - whole sign-off run: SIGNOFF FAIL on clocks alone (port skew: the first register of scan chain 32, 78.1 ps after the mean at SS against 62.5); placement:legal and macros:overlap open as tool items, every other item of both checks passes; every project check passes
     - +11.882
     - 0
     - +26.0 / +6.820
     - 0
     - 0 router markers; drc passes
     - 7,377.9
   * - third layout, threshold-voltage and final stages again at e3729a7 (scan chains' first registers counted as port registers; three clock buffers to SLVT) (``reset_mend_builds``)
     - whole sign-off run: SIGNOFF OPEN, only placement:legal and macros:overlap (tool items) open; port skew at most 60.6 ps at FF against 62.5
     - +11.882
     - 0
     - +26.0 / +6.820
     - 0
     - 0 router markers; drc passes
     - 7,377.9
   * - build A: top pins 0.192 um deep, on the tile of 2dd6aad's flow (``short_edges``)
     - detailed route killed (signal 9) at 60% of its first pass, beside a trial tile's route and a stray KLayout run; nothing kept
     - -
     - -
     - -
     - -
     - -
     - -
   * - layout of 10ecfda: pins, M1 and M3 end-of-line spacing, grid stacks on the tracks; route, timing ECO (2 clock nets split, 197 hold buffers), 2 hold swaps, final (``short_edges``)
     - whole sign-off run: SIGNOFF FAIL on drc alone (1,171 M4.W.3 at the SRAM grids' 96 nm via pads); placement:legal and macros:overlap open as tool items; ``make short-edges``: no gap
     - +36.442
     - 0
     - +11.5 / +3.356
     - 0
     - 0 router markers; drc fails
     - 7,349.6
   * - layout of 10ecfda, final stage again at 691bc2e (SRAM grids' via pads 72 nm) (``short_edges``)
     - whole sign-off run: SIGNOFF OPEN, only placement:legal and macros:overlap (tool items) open; ``make short-edges``: no gap
     - +36.442
     - 0
     - +11.5 / +3.356
     - 0
     - 0 router markers; drc passes
     - 7,349.6
