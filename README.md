# Nunatak-QEC decoder

A surface-code soft-readout matching decoder in ASAP7 at 800 MHz. It takes
soft readout of four distance-7 logical qubits as a 64-bit valid/ready
stream, forms defects and time-like edge weights, buffers 64 rounds per tile
in one SRAM each, matches the defects of each stabilizer type of each patch
in one of eight identical hardened tiles, and sends matched pairs on a
32-bit stream to the Pauli-frame unit. Weights are written over AHB-Lite,
and an MBIST controller with a collar per SRAM is run through a JTAG TAP.
The grid is fed from a bump array at 50 um.

![routed top, release 1.0 build (bed2088)](runs/decoder/routed.png)

The specification is in [doc/spec.rst](doc/spec.rst), the ports and
registers in [doc/interface.rst](doc/interface.rst), the review table in
[doc/design_review.rst](doc/design_review.rst) and the notes for chip
integration in [doc/integration.rst](doc/integration.rst).

## Status

Release 1.0, build of commit bed2088 (clean build of commit 96ac41e, with
the threshold-voltage stage and the sign-off runs again at bed2088;
runs/release_1_0.rst): **not cut**. The tile is signed off. The top is not
signed off: it fails one clock pin's slew, and two items stay open where
the sign-off command cannot judge an L-shaped hardened block.

The tile `decoder_tile`, built from an empty build folder at 14 threads,
ends its `signoff run signoff/decoder_tile.toml --record` in SIGNOFF PASS
(27 checks passed, the rest not applicable), and its `--release` run in
SIGNOFF PASS (28 passed): setup +30.907 ps at SS, hold +17.546 ps at FF,
4.7434 mW with the heaviest burst workload, IR drop 0.27% on VDD and 0.24%
on VSS.

The top `decoder` ends its `signoff run signoff/decoder.toml --record` in
SIGNOFF FAIL:

- 26 checks pass, among them setup (+10.428 ps at SS) and hold (+3.004 ps
  at FF) in every mode at every corner, electrical, drc, lvs, routing, ir
  (1.43% on VDD, 1.50% on VSS) and power (87.973 mW with the heaviest
  burst workload);
- clocks fails on one pin: the clock pin of
  `u_cfg_shadow/shadow_spatial[50]` reads 69.968 ps of slew at TT against
  60 ps. The timing ECO's clock split cut that leaf's 12 registers at the
  median and left this one 82 um from the five that stayed with the
  driver. `flow/decoder/clock_split.tcl` now cuts where the wider part
  spans the least; that change has not been through a build
  (signoff/pending);
- placement and macros are open as tool items: the command takes each tile
  as its bounding box, so the cells and SRAMs in the tiles' notches fail
  its padding and overlap tests. The project's floorplan check stands in
  and passes (50,666 checks).

The top's `--release` run ends in SIGNOFF FAIL on placement, macros and
clocks (27 passed).

`make checks` on this build passes every check: the four-state reset check,
SLVT share (top 22.76%, tile 0.01%), the scan shift through all 40 chains,
flat timing in every mode (worst hold +3.0 ps at FF, worst setup +10.4 ps
at SS), the IR maps of the eight tile placements (runs/decoder/ir: at most
1.16% on VDD and 1.27% on VSS with the tile's own drop added), the MBIST
simulation of the final netlists (good SRAMs pass, a stuck cell in SRAM 5
is found), the floorplan check and the tile clock pin check (13.7 ps at TT
against 60). Flat and hierarchical hold now agree on paths out of the
tiles: the tiles' timing views had counted their output load twice
(runs/decoder/tile_view_loads.rst).

The hand-off views (`make views`) have not been rebuilt from this build,
and doc/integration.rst still quotes the figures of the earlier build K43.

The RTL is frozen at commit d511d61 (doc/spec.rst, RTL freeze). Coverage of
lines and branches runs in CI at both levels.

`WINDOW_DEPTH` is 3, the depth whose tile comes nearest the planned 26,000
cells. The node came out at 555 cells against 230 in the plan, so the tile
is 46,037 cells and its L is 170 um wide, and the top's own logic is about
45,460 cells against 16,000. Both stay under sign-off's ceilings (the top's
at 48,000).

Known weaknesses, beside the open items in signoff/pending:

- The heaviest burst workload keeps 12.02% of the tiles' node-cycles
  growing (floor 10.77%). The algorithm bounds it well below 100%: a node
  grows at most one grow-phase cycle in three, an edge at weight 255 fills
  in 32 steps, and load, pair and idle cycles grow nothing (doc/spec.rst,
  Burst workload).
- The tile's setup margin after routing is 31 ps.
- The snapshot check cannot tell from the ports whether a counter update in
  the capture cycle is copied before or after it.
- The tiles' registers come out of the route up to 46 ps before the top's
  at SS, and the SRAMs up to 40 ps before their registers (`make
  clock-pins` on the release build). Some register leaves take 90 to 107
  ps at FF on the wire from their level-4 buffer.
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
  with extracted wires (46 nets on K44).

Every figure in this section and the next comes from the release 1.0
build (sign-off runs and checks at commit bed2088) unless it names another
run.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup at SS | 1.25 ns | tile +30.907 ps; top +10.428 ps, met in every mode | release 1.0 build (bed2088), runs/release_1_0.rst |
| hold at FF | 0 ps | tile +17.546 ps; top +3.004 ps in every mode; flat +3.0 ps in every mode | release 1.0 build (bed2088), runs/release_1_0.rst; `make flat-timing` |
| `round_cycles` | at most 256 | 137 | bench `burst_workload` |
| `accept_cycles` | at most 24 | 24 | bench `burst_workload` |
| `weight_latency_cycles` | at most 20 | 12 | bench `latency` |
| SLVT share | at most 28% of cells | tile 0.01%; top 22.76% | `make vt-share` on the release 1.0 build (bed2088), runs/release_1_0.rst |
| tile utilization | 58% at the start | 57.1% of the L's rows at the floorplan | runs/decoder_tile/rebuild_without_recoding.rst |
| outline | tile at most 11,600 um2, top at most 139,100 um2 | 11,566 um2; 139,064 um2 | tile and top sign-off (`die_area_um2`) |
| tile signal layers | M1 to M6 | routed on M2 to M6 | tile sign-off |
| plain channels | at most 12 um | 11.88 um | runs/decoder/first_placement.rst |
| static IR drop | 0.6% tile share, 1.8% top share, at the heaviest workload's power | tile 0.27% VDD, 0.24% VSS (4.74 mW); top 1.43% VDD, 1.50% VSS (87.97 mW); at the tiles' pins with their own drop at most 1.16% VDD, 1.27% VSS | release 1.0 build (bed2088), runs/release_1_0.rst; runs/decoder/ir (`make ir-maps`) |
| tile clock pin slew | 60 ps at TT | at most 13.7 ps | `make clock-pins` on the release 1.0 build (bed2088), runs/release_1_0.rst |
| tile cells | about 26,000 | 46,037 | first synthesis |
| top's own cells | about 16,000 | 45,460 | top synthesis (`synth_cells`, runs/signoff.csv) |
| mutants | 26 of 30, 14 of 20 | tile 30 and 20; top 30 and 20 | runs/decoder/mutants.rst (cd4f98e) |
| coverage | 90% of lines and branches | tile 100%/100%; top 99.45%/99.25% | `signoff --only coverage` |
| sign-off | SIGNOFF PASS at both levels | tile PASS (and `--release` PASS); top SIGNOFF FAIL: 26 checks pass, clocks fails on one pin (69.968 ps at TT against 60), placement and macros open as tool items (the project's floorplan check passes) | release 1.0 build (bed2088), runs/release_1_0.rst |
| clock slew | 60 ps at TT | tile 30.3 ps; top 69.968 ps on one pin (signoff/pending) | release 1.0 build (bed2088) |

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
