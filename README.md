# Nunatak-QEC decoder

A surface-code soft-readout matching decoder in ASAP7 at 800 MHz. It takes
soft readout of four distance-7 logical qubits as a 64-bit valid/ready
stream, forms defects and time-like edge weights, buffers 64 rounds per tile
in one SRAM each, matches the defects of each stabilizer type of each patch
in one of eight identical hardened tiles, and sends matched pairs on a
32-bit stream to the Pauli-frame unit. Weights are written over AHB-Lite,
and an MBIST controller with a collar per SRAM is run through a JTAG TAP.
The grid is fed from a bump array at 50 um.

![placed top](runs/decoder/spine40_placement.png)

The specification is in [doc/spec.rst](doc/spec.rst), the ports and
registers in [doc/interface.rst](doc/interface.rst), the review table in
[doc/design_review.rst](doc/design_review.rst) and the notes for chip
integration in [doc/integration.rst](doc/integration.rst).

## Status

Not signed off. The tile `decoder_tile` signs off: with the 46.08 um notch,
rebuilt from an empty build folder on a new machine with the flow at
commit 6f05d68, its full `signoff run signoff/decoder_tile.toml --record`
ends in SIGNOFF PASS (26 checks passed, the rest not applicable): setup
+30.755 ps at SS, hold +17.033 ps at FF, 4.6825 mW
(runs/decoder_tile/notch_height.rst).

The top `decoder` has two recent builds.

K40p is run K40f (flow at commit 74b4488 up to the route;
runs/decoder/notch_clock_tree.rst: die 731.61 x 190.08 um, 40 um spine,
collar clock leaves in their notch strips, design repair at 20% margin,
detailed route with no marker), after the timing ECO
(`flow/decoder/eco_timing.tcl`: 82 slew and 408 hold buffers, the whole
netlist routed again with no marker), the hold swaps (24 cells one
threshold voltage slower) and the port register skew swaps (7 clock leaf
buffers LVT to RVT, `flow/decoder/eco_vt_hold.tcl` at commit 41911e8),
each without a wire changed, then the final stage. Its whole sign-off run
(`signoff run signoff/decoder.toml`, without `--record`;
runs/decoder/port_skew_swaps.rst) passed 27 checks and failed only on a
stale pending row for the clocks check, which passed (port register skew
54.57 ps at SS against 62.5 ps in the stage's own check); that row is
removed, so the same run now ends open on the two tool items alone:

- setup and hold pass in every mode at every corner (setup +43.642 ps,
  hold +3.009 ps);
- electrical, clocks, drc, lvs, routing, ir, power (87.454 mW), record,
  grid, sdc, constrained, exceptions and every function and logic check
  pass;
- placement and macros: the sign-off command compares bounding boxes, so
  the instances in the tiles' notches fail; these are tool items (tried
  again with signoff 1.6d, the same result), and the project's own
  floorplan check shows nothing over a tile's L;
- the project's floorplan check fails on the SRAM halo, 1.984 um on one
  edge against 2 um, which the tile's 46.08 um notch (commit 86d8bd4)
  mends.

K41 is the top rebuilt on that notch (runs/decoder/k41_notch_route.rst;
flow at 9ad6a96 up to the route, 8 threads, no timing ECO): detailed route
with no violation in 1 h 59 min, and after the threshold-voltage stage
setup +12.70 ps and hold +3.04 ps with extracted wires, port register
skew 50.99 ps at SS with no swap, but 4 pins over a Liberty slew limit.
The stage now swaps the drivers of such pins one flavour faster (commit
6f05d68), which has not yet run on a routed top. K41's final database was
lost with its machine before any sign-off figure of it was read, so it
has had no sign-off run. `make signoff` builds K41's flow (`DECODER_ECO`
0, `DECODER_CORES` 8) with that stage.

The static IR drop of the top, fed at the bumps, stays under the 1.8%
limit: 1.43% on VDD and 1.50% on VSS in K40f's whole sign-off run, as in
K40e's; K40p's ir check passes. Every open item stands in signoff/pending.

The RTL is frozen at commit d511d61 (doc/spec.rst, RTL freeze). Coverage of
lines and branches runs in CI at both levels.

`WINDOW_DEPTH` is 3, the depth whose tile comes nearest the planned 26,000
cells. The node came out at 555 cells against 230 in the plan, so the tile
is 46,037 cells and its L is 170 um wide, and the top's own logic is about
45,460 cells against 16,000 (46,147 after the clock tree's repair). Both stay under sign-off's ceilings (the top's
at 48,000).

Known weaknesses, beside the open items in signoff/pending:

- The burst workload gives every node a defect, but in steady state only
  the newest slot's nodes grow at each step, and all 72 only at some steps,
  because older clusters have settled (seen with the reference model at
  depth 4).
- The tile's setup margin after routing is 34 ps. Its worst path runs from
  the phase controller through the partner search back to `st_busy`.
- Five top-level mutants survive the bench (the bar is met): a root compare
  on one loop iteration, `test_mode` stuck at 0, two single-node parity and
  boundary glitches, and flush busy clearing early in one ring.
- Not tested: the pair collector's fairness and a snapshot meeting a counter
  update in the same cycle.
- The top's repair after the tree adds about 3,000 hold buffers, most of
  them on scan hops between registers on different clock-tree leaves and
  on the SRAMs' write inputs (runs/decoder/spine_height.rst,
  runs/decoder/route_eco_signoff.rst).
- The timing ECO cannot patch the routed top incrementally: the detailed
  router routes every net again, so the ECO routes the whole netlist in
  detail, along the route stage's guides for every net it did not change
  (the clock wires keep their topology). On K40f that took 1 h 54 min on
  14 threads, and moved hold from +10.0 ps in the ECO's session to -7.9 ps
  after its route; the hold swaps that follow change no wire.
- Each SRAM's clock buffer stands in its notch strip, up to 110 um from the
  level-4 buffer that drives it: on K40f that wire takes 75 to 95 ps at FF,
  so the SRAM is clocked late against the registers that write it, and
  most hold buffers and every hold swap sit on its inputs.
- The top's sign-off run holds about 30 GB: beside a top's detailed route
  (about 20 GB) it was stopped by the out-of-memory killer.
- The tiles' clock pins take 70 to 139 ps of clock slew at TT (K40e's
  extraction): the tree's macro leaves each drive two tiles' pins over a
  channel. Sign-off's clock slew check does not count a hardened block's
  clock pin, and the tile's timing views index their arcs by output load
  only, so that slew does not enter the top's timing either.
- The global router gives no capacity over a tile on any layer, M7
  included, so every signal between the south edge and the spine uses a
  channel or a die end. Why M7 is closed there was not found.
- On K40f and K40p each SRAM's halo is 1.984 um, not 2 um, on one
  edge: the notch was exactly the SRAM's height plus two halos, and putting
  the SRAM's pins on the M4 tracks moved it by 16 nm. The tile's notch is
  46.08 um high from commit 86d8bd4; the floorplan check has not been run
  on K41, the top built on it.
- K41's threshold-voltage stage left 4 pins over a Liberty slew limit. The
  stage's new slew swaps change one flavour step, about 10 ps of delay at
  SS; a pin far over its limit, or one whose driver is already SLVT, would
  keep its miss and need a stronger cell, which changes the footprint and
  needs the ECO's route.
- K40c's hold misses of about -320 ps at the shadow registers came from
  the wire into their clock gate: the tree hung the gate on a leaf buffer
  136 um away (263 ps of Elmore delay in sign-off's SPEF). Macro clusters
  of at most 20 um put the gate next to its leaf from K40d on
  (runs/decoder/clock_clusters_grt_repair.rst).
- The scan shift through all 40 chains, the four-state reset check, the
  MBIST simulation (good SRAMs pass, a stuck cell in SRAM 5 is found) and
  flat timing across the hierarchy (every mode at SS and FF) pass on the
  final netlists of both levels of K40f (`make checks`).

The tile's figures come from its recorded sign-off run with the flow at
commit 6f05d68; the top's project checks from run K40f with the flow at
commit 74b4488 up to the route, the timing ECO as at commit 20c2b6d and the
hold swaps and final stage at commit b16d7d4; K40p's whole sign-off run
from that database with the port swaps of commit 41911e8 and the sign-off
configuration of commit 49d6970; K41's figures from the flow at commit
9ad6a96 up to the route and the threshold-voltage stage as at commit
41911e8; the function figures of the top from commit d511d61.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup at SS | 1.25 ns | tile +30.8 ps after routing; top +43.642 ps, met in every mode (K41: +12.70 ps in the stage's check) | tile sign-off; top K40p, whole sign-off run, runs/decoder/port_skew_swaps.rst; K41 runs/decoder/k41_notch_route.rst |
| hold at FF | 0 ps | tile +17.0 ps; top +3.009 ps in every mode (K41: +3.04 ps in the stage's check) | tile sign-off; top the same runs |
| `round_cycles` | at most 256 | 147 | bench `burst_workload` |
| `accept_cycles` | at most 24 | 24 | bench `burst_workload` |
| `weight_latency_cycles` | at most 20 | 12 | bench `latency` |
| SLVT share | at most 28% of cells | tile 0.0%; top 22.77% (final netlists, K40f after the ECO) | `scripts/vt_share.py` |
| tile utilization | 58% at the start | 57.1% of the L's rows at the floorplan | runs/decoder_tile/rebuild_without_recoding.rst |
| tile signal layers | M1 to M6 | routed on M2 to M6 | tile sign-off |
| plain channels | at most 12 um | 11.88 um | runs/decoder/first_placement.rst |
| static IR drop | 0.6% tile share, 1.8% top share, at the workload's power | tile 0.26% (4.68 mW, recorded run on the 46.08 um notch); top 1.43% VDD, 1.50% VSS (87.46 mW); at the tiles' pins with their own drop at most 1.23% | tile sign-off; top K40f sign-off after the ECO and hold swaps; runs/decoder/ir |
| tile cells | about 26,000 | 46,037 | first synthesis |
| top's own cells | about 16,000 | about 45,460 | synthesis of this session |
| mutants | 26 of 30, 14 of 20 | tile 30 and 20; top 28 and 17 | `signoff --only mutants` (tile at 24ce04a, top at d511d61) |
| coverage | 90% of lines and branches | tile 100%/100%; top 99.45%/99.25% | `signoff --only coverage` |
| sign-off | SIGNOFF PASS at both levels | tile PASS; top not passed: K40p's whole run failed only on the stale clocks pending row (now removed), with placement and macros as tool items; every other check passes | build/signoff/NAME/report.json, runs/decoder/port_skew_swaps.rst |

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
MBIST simulation of the netlist, and the top's floorplan rules on its final
database). It takes several hours. Other targets:

| target | result |
|---|---|
| `make cases` | regenerates tests/cases/ from the reference model |
| `make bench` | builds the testbench with Verilator and runs its twelve runs |
| `make tile-place`, `make top-place` | a level through placement |
| `make tile-final`, `make top-final` | a level to GDS |
| `make top-eco` | the timing ECO on the routed top (between route and final), which passes the route through unless `DECODER_ECO=1` |
| `make floorplan-check` | the top's floorplan rules on its final database, then once on a copy with a cell moved onto a tile's L, where the check must fail |
| `make views` | the hand-off views in build/views/ |

Results go to `build/`, which may be a link to a cache folder. The flows
run at pinned thread counts (`TILE_CORES` 8, `DECODER_CORES` 8), and a run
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
