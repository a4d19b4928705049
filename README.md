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

Not signed off: the tile signs off, and the top ends SIGNOFF OPEN with only
two items open, both where the sign-off command cannot judge an L-shaped
hardened block (signoff/pending).

The tile `decoder_tile` (46.08 um notch) signs off: its full
`signoff run signoff/decoder_tile.toml --record` ends in SIGNOFF PASS (26
checks passed, the rest not applicable): setup +30.755 ps at SS, hold
+17.033 ps at FF, 4.6825 mW, IR drop 0.26%. It was built from an empty
build folder with the flow at commit d5f3de4 (14 threads), and its figures
equal those of the earlier build at 8 threads to the last digit
(runs/decoder_tile/notch_height.rst).

The top `decoder` is run K43 (runs/decoder/k43_eco_signoff.rst): built
from synthesis with the flow at commit d5f3de4 up to the route (K42,
runs/decoder/k42_route_signoff.rst), then the timing ECO, the
threshold-voltage stage and the final stage at commit 17729ac, 14 threads.
Its whole `signoff run signoff/decoder.toml --record` ends in SIGNOFF OPEN:

- 27 checks pass, among them setup (+14.949 ps at SS) and hold
  (+3.832 ps at FF) in every mode at every corner, clocks (clock slew
  46.214 ps at TT against 60; port register skew 50.23 ps at SS against
  62.5), electrical, drc, lvs, routing, ir (1.43% on VDD, 1.50% on VSS),
  power (87.539 mW) and every function and logic check;
- placement and macros are open as tool items: the command takes each tile
  as its bounding box, so the cells and SRAMs in the tiles' notches fail
  its padding and overlap tests (tried again with signoff 1.6d on K40f and
  K42: the same result). The project's floorplan check stands in and
  passes on K43 (51,501 checks: nothing over a tile's L, each SRAM with its
  2 um halo inside its notch).

K42, the same build without the timing ECO, failed only clocks: 6
registers on one calibration word's gated clock read 73.66 ps of clock
slew at TT, set by a 95 um wire that the placement estimate had put under
the tree stage's split limit. The ECO split that net with extracted wires,
and it is on in the flow again (commit 0900626).

`make checks` passes on K43's final netlists and database: the four-state
reset check, SLVT share (top 22.44%, tile 0.01%), the scan shift through
all 40 chains, flat timing across the hierarchy in every mode at SS and FF
(worst hold +0.4 ps in func and mbist at FF, +2.5 ps in shift), the IR maps
of the eight tile placements (runs/decoder/ir: at most 1.14% on VDD and
1.25% on VSS with the tile's own drop added), the MBIST simulation of the
netlist (good SRAMs pass, a stuck cell in SRAM 5 is found) and the
floorplan check.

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
  (the clock wires keep their topology). On K43 that took 46 minutes on 14
  threads, and hold went from +10 ps margin in the ECO's session to
  -0.32 ps after its route; one hold swap that follows changes no wire.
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
- The threshold-voltage stage mends a Liberty slew or capacitance miss by
  one flavour step of its driver (about 10 ps of delay at SS); on K42 that
  cleared all four pins, but a pin far over its limit, or one whose driver
  is already SLVT, would keep its miss and need the ECO's route.
- The placement estimate that the tree stage reads puts some clock nets
  well under their routed slew (on K42 the worst at 46.9 ps at SS against
  73.66 ps routed at TT), so the top relies on the timing ECO's split with
  extracted wires; without it (K42) clocks fails.
- Flat timing leaves little hold margin at FF: +0.4 ps in func and mbist
  on K43, against +3.832 ps in sign-off's hierarchical timing.
- K40c's hold misses of about -320 ps at the shadow registers came from
  the wire into their clock gate: the tree hung the gate on a leaf buffer
  136 um away (263 ps of Elmore delay in sign-off's SPEF). Macro clusters
  of at most 20 um put the gate next to its leaf from K40d on
  (runs/decoder/clock_clusters_grt_repair.rst).
The tile's figures come from its recorded sign-off run with the flow at
commit d5f3de4; the top's sign-off figures and project checks from run K43
(flow at commit d5f3de4 up to the route, ECO, threshold-voltage and final
stages at commit 17729ac); the function figures of the top from commit
d511d61.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup at SS | 1.25 ns | tile +30.755 ps; top +14.949 ps, met in every mode | tile sign-off (flow at d5f3de4); top K43 whole sign-off run (17729ac), runs/decoder/k43_eco_signoff.rst |
| hold at FF | 0 ps | tile +17.033 ps; top +3.832 ps in every mode (flat across the hierarchy: +0.4 ps) | the same runs; `make flat-timing` on K43 |
| `round_cycles` | at most 256 | 147 | bench `burst_workload` |
| `accept_cycles` | at most 24 | 24 | bench `burst_workload` |
| `weight_latency_cycles` | at most 20 | 12 | bench `latency` |
| SLVT share | at most 28% of cells | tile 0.01%; top 22.44% (final netlists of K43 and of the tile at d5f3de4) | `scripts/vt_share.py` (`make vt-share`) |
| tile utilization | 58% at the start | 57.1% of the L's rows at the floorplan | runs/decoder_tile/rebuild_without_recoding.rst |
| tile signal layers | M1 to M6 | routed on M2 to M6 | tile sign-off |
| plain channels | at most 12 um | 11.88 um | runs/decoder/first_placement.rst |
| static IR drop | 0.6% tile share, 1.8% top share, at the workload's power | tile 0.26% (4.68 mW); top 1.43% VDD, 1.50% VSS (87.54 mW); at the tiles' pins with their own drop at most 1.14% VDD, 1.25% VSS | tile sign-off; top K43 sign-off; runs/decoder/ir (`make ir-maps` on K43) |
| tile cells | about 26,000 | 46,037 | first synthesis |
| top's own cells | about 16,000 | 45,460 | top synthesis (`synth_cells`, runs/signoff.csv) |
| mutants | 26 of 30, 14 of 20 | tile 30 and 20; top 28 and 17 | `signoff --only mutants` (tile at 24ce04a, top at d511d61) |
| coverage | 90% of lines and branches | tile 100%/100%; top 99.45%/99.25% | `signoff --only coverage` |
| sign-off | SIGNOFF PASS at both levels | tile PASS; top SIGNOFF OPEN: 27 checks pass, placement and macros open as tool items (the project's floorplan check passes) | build/signoff/NAME/report.json; runs/decoder/k43_eco_signoff.rst (K43, 17729ac) |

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
| `make top-eco` | the timing ECO on the routed top (between route and final); `DECODER_ECO=0` passes the route through unchanged |
| `make floorplan-check` | the top's floorplan rules on its final database, then once on a copy with a cell moved onto a tile's L, where the check must fail |
| `make views` | the hand-off views in build/views/ |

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
