# Nunatak-QEC decoder

A surface-code soft-readout matching decoder in ASAP7 at 800 MHz. It takes
soft readout of four distance-7 logical qubits as a 64-bit valid/ready
stream, forms defects and time-like edge weights, buffers 64 rounds per tile
in one SRAM each, matches the defects of each stabilizer type of each patch
in one of eight identical hardened tiles, and sends matched pairs on a
32-bit stream to the Pauli-frame unit. Weights are written over AHB-Lite,
and an MBIST controller with a collar per SRAM is run through a JTAG TAP.
The grid is fed from a bump array at 50 um.

![placed top](runs/decoder/floorplan.png)

The specification is in [doc/spec.rst](doc/spec.rst), the ports and
registers in [doc/interface.rst](doc/interface.rst), the review table in
[doc/design_review.rst](doc/design_review.rst) and the notes for chip
integration in [doc/integration.rst](doc/integration.rst).

## Status

Not signed off. The tile `decoder_tile` signs off: a full
`signoff run signoff/decoder_tile.toml` ends in SIGNOFF PASS (26 checks
passed, the rest not applicable), with its figures recorded in
runs/signoff.csv. The top `decoder` has been placed and its clock tree
built, but not routed: its global routing stops on DRT-0073 (no access
point for the tiles' `wl_data` pins at the notch edge; the floorplan now
puts the tiles on the top's tracks, not yet rebuilt), so its GDS and its
full sign-off run are missing, and every check that needs them stands in
signoff/pending. Its sources pass sign-off's lock, design, bench, coverage
and mutants checks, and its early run passes.

The top's placed worst setup slack at SS is -176 ps, in pair collection
(runs/decoder/second_placement.rst), and -12 ps after the clock tree and its
repair, on three `scan_in` endpoints. The RTL now chooses the collector's
next tile a cycle ahead to remove the pair-collection path; the top has not
been placed again with it.

`WINDOW_DEPTH` is 3, the depth whose tile comes nearest the planned 26,000
cells. The node came out at 555 cells against 230 in the plan, so the tile
is 46,037 cells and its L is 170 um wide, and the top's own logic is 41,811
cells against 16,000. Both stay under sign-off's ceilings.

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
- The top's IR run, the IR maps of the eight tile placements, flat timing,
  the scan shift of the top's chains and the four-state check on its final
  netlist wait for the routed top.

The tile's figures come from its sign-off run at commit 4b7fa70 (its RTL
has not changed since), the top's placement from the RTL of commit
af34235, and the bench, coverage and mutant figures from commit d511d61.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup at SS | 1.25 ns | tile +34.0 ps after routing; top -176 ps placed, -12 ps after the clock tree | tile sign-off; runs/decoder/second_placement.rst, clock_tree.rst |
| hold at FF | 0 ps | tile +17.0 ps | tile sign-off |
| `round_cycles` | at most 256 | 147 | bench `burst_workload` |
| `accept_cycles` | at most 24 | 24 | bench `burst_workload` |
| `weight_latency_cycles` | at most 20 | 12 | bench `latency` |
| SLVT share | at most 28% of cells | tile 0.0% (final netlist); top 20.6% (after the clock tree) | `scripts/vt_share.py` |
| tile utilization | 58% at the start | 57.1% of the L's rows at the floorplan | runs/decoder_tile/rebuild_without_recoding.rst |
| tile signal layers | M1 to M6 | routed on M2 to M6 | tile sign-off |
| plain channels | at most 12 um | 11.88 um | runs/decoder/first_placement.rst |
| static IR drop | 0.6% tile share, 1.8% top share, at the workload's power | tile 0.29% (4.67 mW); top not run | tile sign-off |
| tile cells | about 26,000 | 46,037 | first synthesis |
| top's own cells | about 16,000 | 41,811 | first synthesis |
| mutants | 26 of 30, 14 of 20 | tile 30 and 20; top 28 and 17 | `signoff --only mutants` (tile at b285d37, top at d511d61) |
| coverage | 90% of lines and branches | tile 100%/100%; top 99.45%/99.25% | `signoff --only coverage` |
| sign-off | SIGNOFF PASS at both levels | tile PASS; top not run | build/signoff/NAME/report.json |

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
flat timing across the hierarchy). It takes several hours. Other targets:

| target | result |
|---|---|
| `make cases` | regenerates tests/cases/ from the reference model |
| `make bench` | builds the testbench with Verilator and runs its twelve runs |
| `make tile-place`, `make top-place` | a level through placement |
| `make tile-final`, `make top-final` | a level to GDS |
| `make views` | the hand-off views in build/views/ |

Results go to `build/`, which may be a link to a cache folder.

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
