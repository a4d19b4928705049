# Nunatak-QEC decoder

A surface-code soft-readout matching decoder in ASAP7 at 800 MHz. It takes
soft readout of four distance-7 logical qubits as a 64-bit valid/ready
stream, forms defects and time-like edge weights, buffers 64 rounds per tile
in one SRAM each, matches the defects of each stabilizer type of each patch
in one of eight identical hardened tiles, and sends matched pairs on a
32-bit stream to the Pauli-frame unit. Weights are written over AHB-Lite,
and an MBIST controller with a collar per SRAM is run through a JTAG TAP.
The grid is fed from a bump array at 50 um.

![routed top, third layout of the mended RTL (e3729a7)](runs/decoder/routed.png)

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
tiles, 19,404 overlaps). Every other item of both checks passes (placement
3 of 4, macros 10 of 11), and the project's floorplan check stands in and
passes. The tile is signed off.

These figures come from the third layout of the present RTL
(runs/reset_mend_builds.rst). Four faults of the top's RTL were mended at
commit 797784e (a beat lost at an MBIST exit, stale acknowledges after
`hresetn`, core resets too short for the fabric to see, and SNAP_LATENCY
wrapping at 65,536 cycles), each with a bench check that fails before the
mend; the reset synchronizer is one chain of 16 stages (01558b4), and the
top's synthesis keeps the RTL's encoding of the readout interface's hold
state (09d49af). Both levels were built from an empty build folder at
commit 2716271, whose flow inputs are those of 09d49af, at 14 threads. That
layout failed sign-off only on port register skew (the first register of
scan chain 32, 78.1 ps after the mean at SS against 62.5). The
threshold-voltage stage then learned to count the scan chains' first
registers as port registers (commit e3729a7), and that stage and the final
stage ran again with its flow files on the same routed database: three
clock buffers went from LVT to SLVT.

- Tile `decoder_tile`: `signoff run signoff/decoder_tile.toml --record`
  ends in SIGNOFF PASS (27 passed, the rest not applicable): setup
  +30.907 ps at SS, hold +17.546 ps at FF, 4.749 mW with the heaviest burst
  workload, IR drop 0.27% on VDD and 0.24% on VSS.
- Top `decoder`: `signoff run signoff/decoder.toml --record` ends in
  SIGNOFF OPEN (27 passed; open: placement, macros): setup +11.882 ps at
  SS and hold +6.820 ps at FF in every mode, port register skew at most
  60.6 ps (limit 62.5), clock slew 46.171 ps at TT, IR drop 1.43% on VDD and
  1.50% on VSS, 88.471 mW, 51,625 placed cells.
- Every project check passes on these runs (`make checks`): four-state reset check at both levels; SLVT share (top 23.26%, tile 0.01%); scan shift through all 40 chains; flat timing (setup +11.9 ps at SS, hold +6.8 ps at FF in func and mbist, +8.8 ps in shift); IR maps (at most 1.17% on VDD and 1.28% on VSS at a tile's cells); MBIST netlist simulation (`0000000001` with good SRAMs, `0010000011` with the stuck cell in SRAM 5); floorplan check (53,166 checks, and it fails on its bad copy); tile clock pins (13.4 ps at TT).
- `--release`: the tile's run ends in SIGNOFF PASS (28 passed), the top's
  in SIGNOFF FAIL on placement and macros alone (28 passed), where the
  release bars fail the open items above.

The RTL is frozen (doc/spec.rst, RTL freeze): the tile's last changed at
commit f762cc5 and the top's at 01558b4. Coverage of lines and branches
runs in CI at both levels.

`WINDOW_DEPTH` is 3, the depth whose tile comes nearest the planned 26,000
cells. The node came out at 555 cells against 230 in the plan, so the tile
is 46,037 cells and its L is 170 um wide, and the top's own logic is 44,616
cells against 16,000 (48,516 with buffers and ties, third layout of the
mended RTL). Both stay under sign-off's ceilings (the top's at 48,000).

Known weaknesses, beside the open items in signoff/pending:

- The heaviest burst workload keeps 12.02% of the tiles' node-cycles
  growing (floor 10.77%). The algorithm bounds it well below 100%: a node
  grows at most one grow-phase cycle in three, an edge at weight 255 fills
  in 32 steps, and load, pair and idle cycles grow nothing (doc/spec.rst,
  Burst workload).
- The top's setup margin at SS is +11.882 ps, on the path from
  `u_readout_if/beat_patch[1]` to `u_weight_unit/g_lane[5].u_lane/cal_q[0]`,
  and its hold margin at FF +6.820 ps. The timing ECO repairs setup to a
  margin of 0. The tile's setup margin after routing is 31 ps.
- Port register skew passes with 1.9 ps to spare at FF: the first register
  of scan chain 32, `g_memory[5].u_ring/stall_cycles[8]`, arrives 60.6 ps
  after the mean (limit 62.5; 53.5 ps at SS, 56.9 ps at TT). The tree
  placed its level-4 buffer `clkbuf_4_10__f_clk_regs` 50 um from the
  nearest of its 18 leaf buffers, so its 404 registers come late, and only
  the threshold-voltage stage's swap of that buffer and of the register's
  leaf buffer to SLVT brings it inside the limit. No stage moves a tree
  buffer to its loads: the timing ECO's repair times on the extraction made
  before its edits, so it would not see such a move
  (runs/reset_mend_builds.rst).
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
- The tiles' registers come out of the route from 29.8 ps before the top's mean (`u_tile6`) to 19.7 ps after it (`u_tile3`) at SS,
  and the SRAMs are clocked 19.8 to 39.6 ps before their registers (`make
  clock-pins`). Timing at both levels passes with these arrivals. The tree
  stage, on the placement estimate of the wires, had put every tile within
  9.4 to 12.7 ps after the top's mean. The flow lets every clock net take M4
  to M7 and gives none a wider rule, so the router is free to move a long
  branch between layers from one build to the next.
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
the third layout of the mended RTL (runs/reset_mend_builds.rst), unless
they name another run.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup at SS | 1.25 ns | tile +30.907 ps; top +11.882 ps, met in every mode | third layout, runs/reset_mend_builds.rst |
| hold at FF | 0 ps | tile +17.546 ps; top +6.820 ps in every mode; flat +6.8 ps in func and mbist, +8.8 ps in shift | third layout, runs/reset_mend_builds.rst; `make flat-timing` |
| `round_cycles` | at most 256 | 137 | bench `burst_workload` |
| `accept_cycles` | at most 24 | 24 | bench `burst_workload` |
| `weight_latency_cycles` | at most 20 | 12 | bench `latency` |
| SLVT share | at most 28% of cells | tile 0.01%; top 23.26% | `make vt-share` on the third layout |
| tile utilization | 58% at the start | 57.1% of the L's rows at the floorplan | runs/decoder_tile/rebuild_without_recoding.rst |
| outline | tile at most 11,600 um2, top at most 139,100 um2 | 11,566 um2; 139,064 um2 | tile and top sign-off (`die_area_um2`) |
| tile signal layers | M1 to M6 | routed on M2 to M6 | tile sign-off |
| plain channels | at most 12 um | 11.88 um | runs/decoder/first_placement.rst |
| static IR drop | 0.6% tile share, 1.8% top share, at the heaviest workload's power | tile 0.27% VDD, 0.24% VSS (4.75 mW); top 1.43% VDD, 1.50% VSS (88.47 mW); at the tiles' pins with their own drop at most 1.17% VDD, 1.28% VSS | third layout; runs/decoder/ir (`make ir-maps`) |
| tile clock pin slew | 60 ps at TT | at most 13.4 ps | `make clock-pins` on the third layout |
| tile cells | about 26,000 | 46,037 | first synthesis |
| top's own cells | about 16,000 | 48,516 (44,616 without buffers and ties) | top synthesis of the third layout (`synth_cells`, runs/signoff.csv) |
| mutants | 26 of 30, 14 of 20 | tile 30 and 20; top 30 and 20 | runs/decoder/mutants.rst (cd4f98e) |
| coverage | 90% of lines and branches | tile 100%/100%; top 99.46%/99.45% | top sign-off run of the third layout |
| sign-off | SIGNOFF PASS at both levels | tile PASS (and `--release` PASS); top SIGNOFF OPEN (`--release` FAIL on the same two items), with placement:legal and macros:overlap open as tool items and every other check passing (the project's floorplan check passes) | third layout, runs/reset_mend_builds.rst |
| clock slew | 60 ps at TT | tile 30.3 ps; top 46.171 ps | third layout, runs/reset_mend_builds.rst |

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
database, and the tile clock pins). It takes several hours. Other targets:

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
