# Nunatak-QEC decoder

A surface-code soft-readout matching decoder in ASAP7 at 800 MHz. It takes
soft readout of four distance-7 logical qubits as a 64-bit valid/ready
stream, forms defects and time-like edge weights, buffers 64 rounds per tile
in one SRAM each, matches the defects of each stabilizer type of each patch
in one of eight identical hardened tiles, and sends matched pairs on a
32-bit stream to the Pauli-frame unit. Weights are written over AHB-Lite,
and an MBIST controller with a collar per SRAM is run through a JTAG TAP.
The grid is fed from a bump array at 50 um.

![routed top, layout of commit 10ecfda](runs/decoder/routed.png)

The specification is in [doc/spec.rst](doc/spec.rst), the ports and
registers in [doc/interface.rst](doc/interface.rst), the review table in
[doc/design_review.rst](doc/design_review.rst) and the notes for chip
integration in [doc/integration.rst](doc/integration.rst).

## Status

The top is **not signed off**: its sign-off run ends in SIGNOFF OPEN, with
every check passing but placement and macros, which stay open on their
`tool:` rows alone (`decoder:placement:legal`, `decoder:macros:overlap` in
signoff/pending). The command takes each tile as its bounding box, so the
cells and SRAMs in the tiles' notches fail its padding and overlap tests (8
tiles, 19,370 overlaps). Every other item of both checks passes (placement
3 of 4, macros 10 of 11), and the project's floorplan check stands in and
passes. The tile is signed off.

These figures come from the layout of commit 10ecfda
(runs/short_edges.rst), built from an empty build folder on a new machine at
14 threads, with the top's final stage run again at 691bc2e on the same
routed database. The third layout of the present RTL (runs/reset_mend_builds.rst)
broke M5.W.5 at the top's south edge, where 24 nm square pins stayed 24 nm
tall under a via; sign-off's drc reads only some windows of the die and had
passed over it. The top's pins are now 0.192 um deep. The flow's KLayout
deck also passes some gaps at short edges that the ASAP7 PDK Design Rule
Manual forbids (tip-to-side and tip-to-tip on M1 to M3, line ends on
adjacent tracks on M5 and M7); `make short-edges` measures them over both
levels' whole GDS. On the tile of the previous flow it found 10,472 (at V1
pads landed off a cell pin's centre, and at the power grid's via stacks);
both levels now route with M1 and M3 end-of-line spacing at the manual's
values (flow/asap7_tech.py) and with the stacks' M3 and M4 pads on the
tracks, and it finds none in either level.

- Tile `decoder_tile`: `signoff run signoff/decoder_tile.toml --record`
  ends in SIGNOFF PASS (27 passed, the rest not applicable): setup
  +34.781 ps at SS, hold +16.338 ps at FF, 4.745 mW with the heaviest burst
  workload, IR drop 0.30% on VDD and 0.23% on VSS.
- Top `decoder`: `signoff run signoff/decoder.toml --record` ends in
  SIGNOFF OPEN (27 passed; open: placement, macros): setup +36.442 ps at SS
  and hold +3.356 ps at FF in every mode, port register skew at most
  39.2 ps (limit 62.5), clock slew 44.596 ps at TT, IR drop 1.49% on VDD
  and 1.50% on VSS, 88.482 mW, 51,195 placed cells; drc passes on the 296
  windows that it reads. Its first run on this layout failed drc alone, on
  M4.W.3 at the SRAM grids' via pads (96 nm, an even multiple of M4's
  width); the final stage now makes them 72 nm (commit 691bc2e).
- Every project check that finished passes on these runs (`make checks`,
  its steps run apart): gaps at short edges (none in either level, and the
  check fails on its drawn cases); four-state reset check at both levels;
  SLVT share (top 23.43%, tile 0.02%); scan shift through all 40 chains;
  flat timing (setup +34.8 ps at SS, hold +3.4 ps at FF in every mode);
  IR maps (at most 1.20% on VDD and 1.27% on VSS at a tile's cells);
  floorplan check (52,736 checks, and it fails on its bad copy); tile clock
  pins (13.7 ps at TT). MBIST netlist simulation (`0000000001` with good SRAMs, `0010000011` with the stuck cell in SRAM 5). `signoff run signoff/decoder.toml --only drc --seed 17`, whose windows cover the place of the earlier M5.W.5 fault, passes drc on its 296 windows.
- `--release` was not run on this layout.

The RTL is frozen (doc/spec.rst, RTL freeze): the tile's last changed at
commit f762cc5 and the top's at 01558b4. Coverage of lines and branches
runs in CI at both levels.

`WINDOW_DEPTH` is 3, the depth whose tile comes nearest the planned 26,000
cells. The node came out at 555 cells against 230 in the plan, so the tile
is 46,037 cells and its L is 170 um wide, and the top's own logic is 44,616
cells against 16,000 (48,516 with buffers and ties, layout of 10ecfda, as in the third layout of the
mended RTL). Both stay under sign-off's ceilings (the top's at 48,000).

Known weaknesses, beside the open items in signoff/pending:

- The heaviest burst workload keeps 12.02% of the tiles' node-cycles
  growing (floor 10.77%). The algorithm bounds it well below 100%: a node
  grows at most one grow-phase cycle in three, an edge at weight 255 fills
  in 32 steps, and load, pair and idle cycles grow nothing (doc/spec.rst,
  Burst workload).
- The top's hold margin at FF is +3.356 ps, and its setup margin at SS
  +36.442 ps on the path from `u_readout_if/beat_patch[0]` to
  `u_weight_unit/g_lane[0].u_lane/cal_q[0]`; hold on the path from
  `u_weight_unit/bus_enable[2]` to `u_wbus_slice_west/out_enable[2]`. The timing ECO repairs hold to a margin of
  10 ps on its own extraction, and its detailed route of the whole netlist
  took that to +1.25 ps; the threshold-voltage stage's two swaps leave 3.4
  ps. The tile's setup margin after routing is 35 ps.
- Port register skew is at most 39.2 ps at SS (limit 62.5). No stage moves
  a clock tree buffer to its loads; in the third layout of the mended RTL a
  level-4 buffer placed 50 um from its leaves left 1.9 ps to spare
  (runs/reset_mend_builds.rst), so the margin depends on where the tree
  builder puts its buffers.
- The project's measure of gaps at short edges (`make short-edges`) reads
  the ASAP7 PDK Design Rule Manual's tip rules as stated for line ends (an
  edge of at most 36 nm between two convex corners); it does not measure
  line ends that end in step on adjacent tracks of M4 to M7, which the
  manual's S.4 may mean (runs/short_edges.rst). Sign-off's drc reads a
  fifth of the top's windows; no run of the flow's deck over the whole die
  was made.
- The snapshot check cannot tell from the ports whether a counter update in
  the capture cycle is copied before or after it.
- After `hresetn`, a request made while the core's acknowledge of the
  cleared request is still high waits for it to fall. The bench runs that
  wait but cannot tell it from an immediate request, because at its clocks
  the acknowledge has always fallen by the first `hclk` edge after the
  reset (runs/reset_mend_builds.rst).
- SNAP_LATENCY stays saturated past a wait of 2^24 cycles only through the
  ring's stall count. The bench's 70,000-cycle wait saturates it through
  both the write time and the stall count, so no run tells them apart.
- The tiles' registers come out of the route from 11.9 ps before the top's
  mean (`u_tile6`) to 27.0 ps after it (`u_tile2`) at TT, and the SRAMs are
  clocked 3.0 to 40.0 ps before their registers (`make clock-pins`). Timing
  at both levels passes with these arrivals. The flow lets every clock net
  take M4 to M7 and gives none a wider rule, so the router is free to move
  a long branch between layers from one build to the next.
- The tile's timing views hold the late delay of each arc; the top's flow
  derates the tiles' arcs to 0.92 early to match flat timing, and sign-off
  keeps 0.95, so it reads paths out of the tiles up to about 7 ps better
  than the flow.
- The timing ECO routes the whole netlist in detail again (about 45 minutes
  on 12 to 14 threads), and that route moves hold by up to 9 ps (K44: -4.26
  to -10.82 ps against a repair to +10 ps).
- The top's sign-off run holds about 30 GB; beside another large job it was
  stopped by the out-of-memory killer (K44's first attempt).
- The threshold-voltage stage mends a Liberty slew or capacitance miss by
  one flavour step of its driver; a pin far over its limit would need the
  ECO's route.
- The placement estimate that the tree stage reads puts some clock nets
  well under their routed slew, so the top relies on the timing ECO's split
  with extracted wires (25 nets in the release build).

The weaknesses above and the layout figures in the next section come from
the layout of commit 10ecfda (runs/short_edges.rst), unless they name
another run.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup at SS | 1.25 ns | tile +34.781 ps; top +36.442 ps, met in every mode | layout of 10ecfda, runs/short_edges.rst |
| hold at FF | 0 ps | tile +16.338 ps; top +3.356 ps in every mode; flat +3.4 ps in every mode | layout of 10ecfda, runs/short_edges.rst; `make flat-timing` |
| `round_cycles` | at most 256 | 137 | bench `burst_workload` |
| `accept_cycles` | at most 24 | 24 | bench `burst_workload` |
| `weight_latency_cycles` | at most 20 | 12 | bench `latency` |
| SLVT share | at most 28% of cells | tile 0.02%; top 23.43% | `make vt-share` on the layout of 10ecfda |
| tile utilization | 58% at the start | 57.1% of the L's rows at the floorplan | runs/decoder_tile/rebuild_without_recoding.rst |
| outline | tile at most 11,600 um2, top at most 139,100 um2 | 11,566 um2; 139,064 um2 | tile and top sign-off (`die_area_um2`) |
| tile signal layers | M1 to M6 | routed on M2 to M6 | tile sign-off |
| plain channels | at most 12 um | 11.88 um | runs/decoder/first_placement.rst |
| static IR drop | 0.6% tile share, 1.8% top share, at the heaviest workload's power | tile 0.30% VDD, 0.23% VSS (4.75 mW); top 1.49% VDD, 1.50% VSS (88.48 mW); at the tiles' pins with their own drop at most 1.20% VDD, 1.27% VSS | layout of 10ecfda; runs/decoder/ir (`make ir-maps`) |
| tile clock pin slew | 60 ps at TT | at most 13.7 ps | `make clock-pins` on the layout of 10ecfda |
| tile cells | about 26,000 | 46,037 | first synthesis |
| top's own cells | about 16,000 | 48,516 (44,616 without buffers and ties) | top synthesis of the layout of 10ecfda (`synth_cells`, runs/signoff.csv) |
| mutants | 26 of 30, 14 of 20 | tile 30 and 20; top 30 and 20 | runs/decoder/mutants.rst (cd4f98e) |
| coverage | 90% of lines and branches | tile 100%/100%; top 99.46%/99.45% | top sign-off run of the layout of 10ecfda |
| gaps at short edges | none (ASAP7 PDK Design Rule Manual, M1 to M7 line-end rules) | none in the tile or the top | `make short-edges` on the layout of 10ecfda |
| sign-off | SIGNOFF PASS at both levels | tile PASS; top SIGNOFF OPEN, with placement:legal and macros:overlap open as tool items and every other check passing (the project's floorplan check passes); `--release` not run on this layout | layout of 10ecfda, runs/short_edges.rst |
| clock slew | 60 ps at TT | tile 29.5 ps; top 44.596 ps | layout of 10ecfda, runs/short_edges.rst |

## Building and testing

The test command, which CI runs on every landing, is

    bash .ci/run

It installs pytest, runs the reference model's tests, signs off the sources
of both levels (`signoff run ... --only lock,design,bench,coverage,mutants`), takes
the tile through placement and holds it to the floorplan and scan targets,
and runs `signoff run --early` on both levels.

`make signoff` rebuilds every level from a clean checkout to GDS, runs the
sign-off command on the tile and then the top, and runs the project's own
checks (four-state reset check, SLVT share, scan shift through every chain,
flat timing across the hierarchy, the IR maps of the tile placements and the
MBIST simulation of the netlist, the top's floorplan rules on its final
database, the tile clock pins, and the gaps at short edges in both levels'
GDS). It takes several hours. Other targets:

| target | result |
|---|---|
| `make cases` | regenerates tests/cases/ from the reference model |
| `make bench` | builds the testbench with Verilator and runs its twelve runs |
| `make tile-place`, `make top-place` | a level through placement |
| `make tile-final`, `make top-final` | a level to GDS |
| `make top-eco` | the timing ECO on the routed top (between route and final); `DECODER_ECO=0` passes the route through unchanged |
| `make floorplan-check` | the top's floorplan rules on its final database, then once on a copy with a cell moved onto a tile's L, where the check must fail |
| `make views` | the hand-off views of both levels in build/views/, with a manifest (doc/integration.rst) |
| `make clock-pins` | the slew at every tile clock pin at TT (limit 60 ps) and the arrival of each SRAM and tile against its registers |
| `make short-edges` | the gaps at short edges that the flow's KLayout deck passes (tip-to-side and tip-to-tip on M1 to M3, line ends on adjacent tracks on M4 to M7, after the ASAP7 PDK Design Rule Manual) over both levels' whole GDS, after `make short-edges-cases` has seen the check fail on a drawn gap under each rule and pass the same gaps at the rule |

Results go to `build/`, which may be a link to a cache folder. The flows
run at pinned thread counts (`TILE_CORES` 14, `DECODER_CORES` 14), and a run
repeats exactly only at the same counts.

## Tools

The project needs these installed tools and uses them where they lie:

- `signoff`, the machine's sign-off command, which judges every level
  (only SIGNOFF PASS is signed off),
- OpenROAD-flow-scripts with the ASAP7 platform and its fakeram macros
  (`$FLOW_HOME`),
- Yosys with read_slang, Verilator, Icarus Verilog, OpenROAD and OpenSTA,
  KLayout,
- Python 3 with pytest (installed by `.ci/run`).

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | the self-checking testbench and the SRAM model |
| model/ | the reference model and the case generator |
| tests/cases/ | generated cases (with their generator in model/) |
| constraints/ | SDC by level and mode |
| flow/ | flow settings, Tcl hooks and make fragments |
| scripts/ | the project's own checks |
| signoff/ | sign-off configurations, locked limits and open items |
| designs/ | the design descriptions of both levels |
| doc/ | specification, interface, review table, integration notes |
| runs/ | the runs table and run records |
