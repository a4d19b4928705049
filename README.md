# Nunatak-QEC decoder

A surface-code soft-readout matching decoder in ASAP7 at 800 MHz. It takes
soft readout of four distance-7 logical qubits as a 64-bit valid/ready
stream, forms defects and time-like edge weights, buffers 64 rounds per tile
in one SRAM each, matches the defects of each stabilizer type of each patch
in one of eight identical hardened tiles, and sends matched pairs on a
32-bit stream to the Pauli-frame unit. Weights are written over AHB-Lite,
and an MBIST controller with a collar per SRAM is run through a JTAG TAP.
The grid is fed from a bump array at 50 um.

![routed top, K44](runs/decoder/routed.png)

The specification is in [doc/spec.rst](doc/spec.rst), the ports and
registers in [doc/interface.rst](doc/interface.rst), the review table in
[doc/design_review.rst](doc/design_review.rst) and the notes for chip
integration in [doc/integration.rst](doc/integration.rst).

## Status

Not signed off. The tile signs off, and the top's latest build, K44, ends
SIGNOFF OPEN with only the two items where the sign-off command cannot judge
an L-shaped hardened block (signoff/pending). The project's flat timing
misses hold by 7.1 ps at FF (signoff/pending). A clean `make signoff` from
an empty build folder has not been run with the flow of this state.

The tile `decoder_tile` is the build of commit 0191ccb (flow at d5f3de4, 14
threads). Its whole `signoff run signoff/decoder_tile.toml --record` at
commit cd4f98e, with the heaviest burst workload, ends in SIGNOFF PASS (27
checks passed, the rest not applicable): setup +30.755 ps at SS, hold
+17.033 ps at FF, 4.7426 mW, IR drop 0.27% on VDD and 0.24% on VSS
(runs/decoder/heaviest_workload.rst).

The top `decoder` is run K44 (runs/decoder/k44_clock_structure.rst): K43's
placement taken through the tree stage, route and timing ECO with the flow
of commit ae19af8 and the threshold-voltage stage of commit 3cceb66. It
adds a clock buffer at each tile clock pin, a branch buffer for each SRAM
clock, scan chains shared out by clock leaf, and M7 over the tiles for the
global router. Its whole `signoff run signoff/decoder.toml --record` at
commit 3cceb66 ends in SIGNOFF OPEN:

- 27 checks pass, among them setup (+15.57 ps at SS) and hold (+4.272 ps
  at FF) in every mode at every corner, clocks (clock slew 43.535 ps at TT
  against 60, port register skew 47.4 ps at SS against 62.5), electrical,
  drc, lvs, routing, ir (1.43% on VDD, 1.50% on VSS) and power (87.974 mW
  with the heaviest burst workload);
- placement and macros are open as tool items: the command takes each tile
  as its bounding box, so the cells and SRAMs in the tiles' notches fail
  its padding and overlap tests. The project's floorplan check stands in
  and passes on K44 (50,522 checks).

The same layout before the threshold-voltage stage's leaf swap failed slack
on one endpoint (hold -1.046 ps at FF into
`g_memory[1].u_ring/round_number[4]`, a path with no cell left to swap);
the stage now swaps such an endpoint's leaf buffer one flavour faster.

`make checks` on K44: the four-state reset check, SLVT share (top 22.88%,
tile 0.01%), the scan shift through all 40 chains, the MBIST simulation of
the netlist (good SRAMs pass, a stuck cell in SRAM 5 is found), the IR maps
of the eight tile placements (runs/decoder/ir: at most 1.17% on VDD and
1.27% on VSS with the tile's own drop added), the floorplan check and the
tile clock pin check (12.1 to 14.7 ps at TT against 60) pass; the first
five and the floorplan check ran on the layout before the leaf swap, which
changes one cell's flavour. Flat timing fails hold at FF in every mode by
7.1 ps on a path from `u_tile4` to the pair slice beside it.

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
- The tile's setup margin after routing is 31 ps. Its worst path runs from
  the phase controller through the partner search back to `st_busy`.
- The snapshot check cannot tell from the ports whether a counter update in
  the capture cycle is copied before or after it.
- The tiles were balanced within 10 ps on the tree stage's estimate but
  came out of the route between 43 ps early (east columns) and 28 ps late
  (west columns) at SS, and the SRAMs 15 to 52 ps before their registers'
  mean. Some register leaves take 90 to 107 ps at FF on the wire from their
  level-4 buffer; K44's hold miss before the leaf swap and the flat
  miss both have such a leaf at the capture end.
- Hierarchical and flat hold still disagree by about 8 ps on paths out of
  a tile, and flat timing misses by 7.1 ps at FF.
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

The tile's figures come from its sign-off run at commit cd4f98e on the
build of commit 0191ccb; the top's from run K44; the function figures from
commit cd4f98e.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup at SS | 1.25 ns | tile +30.755 ps; top +15.57 ps, met in every mode | tile sign-off (cd4f98e); top K44 sign-off (3cceb66), runs/decoder/k44_clock_structure.rst |
| hold at FF | 0 ps | tile +17.033 ps; top +4.272 ps in every mode; flat -7.1 ps (signoff/pending) | the same runs; `make flat-timing` on K44 |
| `round_cycles` | at most 256 | 137 | bench `burst_workload` |
| `accept_cycles` | at most 24 | 24 | bench `burst_workload` |
| `weight_latency_cycles` | at most 20 | 12 | bench `latency` |
| SLVT share | at most 28% of cells | tile 0.01%; top 22.88% | `make vt-share` on K44 |
| tile utilization | 58% at the start | 57.1% of the L's rows at the floorplan | runs/decoder_tile/rebuild_without_recoding.rst |
| outline | tile at most 11,600 um2, top at most 139,100 um2 | 11,566 um2; 139,064 um2 | tile and top sign-off (`die_area_um2`) |
| tile signal layers | M1 to M6 | routed on M2 to M6 | tile sign-off |
| plain channels | at most 12 um | 11.88 um | runs/decoder/first_placement.rst |
| static IR drop | 0.6% tile share, 1.8% top share, at the heaviest workload's power | tile 0.27% VDD, 0.24% VSS (4.74 mW); top 1.43% VDD, 1.50% VSS (87.97 mW); at the tiles' pins with their own drop at most 1.17% VDD, 1.27% VSS | tile sign-off; K44 sign-off; runs/decoder/ir (`make ir-maps` on K44) |
| tile clock pin slew | 60 ps at TT | 12.1 to 14.7 ps | `make clock-pins` on K44 |
| tile cells | about 26,000 | 46,037 | first synthesis |
| top's own cells | about 16,000 | 45,460 | top synthesis (`synth_cells`, runs/signoff.csv) |
| mutants | 26 of 30, 14 of 20 | tile 30 and 20; top 30 and 20 | runs/decoder/mutants.rst (cd4f98e) |
| coverage | 90% of lines and branches | tile 100%/100%; top 99.45%/99.25% | `signoff --only coverage` |
| sign-off | SIGNOFF PASS at both levels | tile PASS; top SIGNOFF OPEN: 27 checks pass, placement and macros open as tool items (the project's floorplan check passes) | build/signoff/NAME/report.json; runs/decoder/k44_clock_structure.rst |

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
