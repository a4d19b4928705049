# Nunatak-QEC decoder

A surface-code soft-readout matching decoder in ASAP7 at 800 MHz. It takes
soft readout of four distance-7 logical qubits as a 64-bit valid/ready
stream, forms defects and time-like edge weights, buffers 64 rounds per tile
in one SRAM each, matches the defects of each stabilizer type of each patch
in one of eight identical hardened tiles, and sends matched pairs on a
32-bit stream to the Pauli-frame unit. Weights are written over AHB-Lite,
and an MBIST controller with a collar per SRAM is run through a JTAG TAP.
The grid is fed from a bump array at 50 um.

![routed top, release 1.0 build (d1f43e0)](runs/decoder/routed.png)

The specification is in [doc/spec.rst](doc/spec.rst), the ports and
registers in [doc/interface.rst](doc/interface.rst), the review table in
[doc/design_review.rst](doc/design_review.rst) and the notes for chip
integration in [doc/integration.rst](doc/integration.rst).

## Status

The top is **not signed off**, and its present sources have not yet been
laid out. Four faults of the top's RTL were mended at commit 797784e (a
beat lost at an MBIST exit, stale acknowledges after `hresetn`, core resets
too short for the fabric to see, and SNAP_LATENCY wrapping at 65,536
cycles), each with a bench check that fails before the mend. The first
layout of that RTL failed sign-off on two faults of its own, mended since:
the reset synchronizer is one chain of 16 stages (commit 01558b4), and the
top's synthesis keeps the RTL's encoding of the readout interface's hold
state (commit 09d49af). The top is being laid out again from these sources
(runs/reset_mend_builds.rst).

The tile `decoder_tile`, whose sources have not changed, was rebuilt from
an empty build folder at 14 threads. Its `signoff run
signoff/decoder_tile.toml --record` ends in SIGNOFF PASS (27 checks passed,
the rest not applicable), and its `--release` run in SIGNOFF PASS (28
passed): setup +30.907 ps at SS, hold +17.546 ps at FF, 4.749 mW with the
heaviest burst workload, IR drop 0.27% on VDD and 0.24% on VSS.

The first layout of the mended RTL (797784e, built at 34acef2) ended its
top sign-off run in SIGNOFF FAIL:

- 24 checks pass, among them setup (+5.002 ps at SS) and hold (+3.141 ps
  at FF) in every mode, clocks (worst clock slew 45.654 ps at TT against
  60), drc, lvs, routing, ir (1.43% on VDD, 1.50% on VSS) and power
  (88.443 mW);
- rtl fails on a state register that synthesis recoded, crossings on the
  reset synchronizer, whose first stage fed the hold count, and levels on
  a source file edited while the run went on;
- placement and macros are open on the `tool:` rows alone, now keyed to
  the items they name (`decoder:placement:legal`,
  `decoder:macros:overlap`). Every other item of both checks passes. The
  command takes each tile as its bounding box, so the cells and SRAMs in
  the tiles' notches fail its padding and overlap tests (8 tiles, 19,420
  overlaps). The project's floorplan check stands in and passes.

The project's checks other than the floorplan check were not run on that
layout. The last layout on which they all passed is the release 1.0 build
(commit d1f43e0, runs/release_1_0.rst), whose RTL has the four faults.

The RTL is frozen (doc/spec.rst, RTL freeze): the tile's last changed at
commit f762cc5 and the top's at 01558b4. Coverage of lines and branches
runs in CI at both levels.

`WINDOW_DEPTH` is 3, the depth whose tile comes nearest the planned 26,000
cells. The node came out at 555 cells against 230 in the plan, so the tile
is 46,037 cells and its L is 170 um wide, and the top's own logic is 44,052
cells against 16,000 (47,803 with buffers and ties, first layout of the
mended RTL). Both stay under sign-off's ceilings (the top's at 48,000).

Known weaknesses, beside the open items in signoff/pending:

- The heaviest burst workload keeps 12.02% of the tiles' node-cycles
  growing (floor 10.77%). The algorithm bounds it well below 100%: a node
  grows at most one grow-phase cycle in three, an edge at weight 255 fills
  in 32 steps, and load, pair and idle cycles grow nothing (doc/spec.rst,
  Burst workload).
- The top's setup margin at SS is +0.447 ps (flat +0.4 ps), on the path
  from `u_readout_if/beat_patch[1]` to
  `u_weight_unit/g_lane[5].u_lane/cal_q[2]`; the first release build had
  +10.4 ps. The timing ECO repairs setup to a margin of 0. The tile's setup
  margin after routing is 31 ps.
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
- The tiles' registers come out of the route from 42.6 ps before the
  top's mean (`u_tile4`) to 66.1 ps after it (`u_tile3`) at SS; tiles 0
  to 3 are the late ones, 56 to 66 ps, where the first release build had
  them at most 16.7 ps late at TT. The SRAMs are clocked 17 to 33
  ps before their registers at SS (`make clock-pins`). Timing at both
  levels passes with these arrivals. The tree stage, on the placement
  estimate of the wires, had put every tile within 8.1 ps of the top's
  mean, as in the first release build. The routed wire moved them: the
  branch that feeds tiles 0 to 3 (`clknet_1_0_1_clk`, one net from
  `clkbuf_1_0_1_clk` to `clkbuf_leaf_0_clk` and `clkbuf_leaf_5_clk`) came out of the ECO's route
  at 217.5 um, 192 um of it on M4 and M5 with 100 vias, where the first
  release build routed it at 182.3 um, 80 um of it on M6, with 47 vias. Its
  stage to `u_tile0/clk` takes 115.3 ps at TT against 82.4 ps. The flow
  lets every clock net take M4 to M7 and gives none a wider rule, so the
  router is free to move such a long branch from M6 to M4 and M5 from one
  build to the next. Holding the tile branches to M6 and M7 is the next step;
  it has not been built.
  Some register leaves take 90 to 107 ps at FF on the wire from their
  level-4 buffer (K44).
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
the release 1.0 build (commit d1f43e0, runs/release_1_0.rst), whose RTL
has the four faults mended since, unless they name another run.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup at SS | 1.25 ns | tile +30.907 ps; top +0.447 ps, met in every mode | release 1.0 build, runs/release_1_0.rst |
| hold at FF | 0 ps | tile +17.546 ps; top +3.358 ps in every mode; flat +3.0 ps in every mode | release 1.0 build, runs/release_1_0.rst; `make flat-timing` |
| `round_cycles` | at most 256 | 137 | bench `burst_workload` |
| `accept_cycles` | at most 24 | 24 | bench `burst_workload` |
| `weight_latency_cycles` | at most 20 | 12 | bench `latency` |
| SLVT share | at most 28% of cells | tile 0.01%; top 22.83% | `make vt-share` on the release 1.0 build, runs/release_1_0.rst |
| tile utilization | 58% at the start | 57.1% of the L's rows at the floorplan | runs/decoder_tile/rebuild_without_recoding.rst |
| outline | tile at most 11,600 um2, top at most 139,100 um2 | 11,566 um2; 139,064 um2 | tile and top sign-off (`die_area_um2`) |
| tile signal layers | M1 to M6 | routed on M2 to M6 | tile sign-off |
| plain channels | at most 12 um | 11.88 um | runs/decoder/first_placement.rst |
| static IR drop | 0.6% tile share, 1.8% top share, at the heaviest workload's power | tile 0.27% VDD, 0.24% VSS (4.74 mW); top 1.43% VDD, 1.50% VSS (87.97 mW); at the tiles' pins with their own drop at most 1.16% VDD, 1.27% VSS | release 1.0 build, runs/release_1_0.rst; runs/decoder/ir (`make ir-maps`) |
| tile clock pin slew | 60 ps at TT | at most 14.1 ps | `make clock-pins` on the release 1.0 build, runs/release_1_0.rst |
| tile cells | about 26,000 | 46,037 | first synthesis |
| top's own cells | about 16,000 | 47,803 (44,052 without buffers and ties) | top synthesis of 797784e's RTL (`synth_cells`, runs/signoff.csv) |
| mutants | 26 of 30, 14 of 20 | tile 30 and 20; top 30 and 20 | runs/decoder/mutants.rst (cd4f98e) |
| coverage | 90% of lines and branches | tile 100%/100%; top 99.45%/99.25% | `signoff --only coverage` |
| sign-off | SIGNOFF PASS at both levels | tile PASS (and `--release` PASS); top SIGNOFF FAIL on rtl, crossings and levels, with placement:legal and macros:overlap open as tool items (the project's floorplan check passes); the present sources not yet laid out | tile rebuilt at 492fef4 and first layout of the mended RTL, runs/reset_mend_builds.rst |
| clock slew | 60 ps at TT | tile 30.3 ps; top 42.995 ps | release 1.0 build, runs/release_1_0.rst |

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
