Pin shapes and gaps at short edges
=================================

The top's GDS of the third layout of the mended RTL (commit 2dd6aad) broke
M5.W.5 (least vertical width of M5, 44 nm) at (175.692, 0.024) um, on the
south edge. Sign-off's drc reads only some 10 um windows of a die this size,
and its draw of windows had passed over that place; ``signoff run
signoff/decoder.toml --only drc --seed 17`` draws windows that cover it. The
flow's KLayout deck, which sign-off runs, also passes some gaps at short
edges that the ASAP7 PDK Design Rule Manual forbids. This record gives the
cause of the width fault, the project's measure of those gaps, and the
layout built with both mended.

The width fault
---------------

Every signal pin of the top was a 24 nm square on the die edge (M4 on the
west and east edges, M5 on the south). Where the router reached such a pin
with a via rather than a wire along its track, the M5 shape stayed 24 nm
tall: under M5.W.5's 44 nm, and under the technology LEF's area of
0.002 um2 too. ``flow/decoder/pins.tcl`` now draws each pin 0.024 x
0.192 um, from the die edge inward (``place_pin`` puts it flush with the
edge). The tile's pins were already 0.5 um deep.

What the deck passes
--------------------

The manual's rules for M1 to M3 (section 3.12; they hold for M2 and M3 as
for M1) set the gap by the length of the two facing edges: 18 nm between
sides, 25 nm from a tip (an edge of at most 36 nm) to a side, 27 nm between
tips of 24 to 36 nm, 31 nm where a tip is under 24 nm. The deck computes
each of these as a space check whose error regions it then drops whenever
they touch an edge of the wrong length, and an error region between a tip
and a side always touches both. For M4 to M7 (sections 3.14 and 3.16) the
manual keeps line ends on adjacent tracks 40 nm apart along the tracks
(S.3, S.4). The deck widens the layer by 48 nm before that check; on the
vertical layers M5 and M7 it widens them along their tracks instead of
across, so the check never sees two tracks.

``scripts/short_edges_cases.py`` draws one gap just under each of these
rules and one just at it: eleven under, nine at. Of the eleven, the deck
finds two (M4.S.3 and M6.S.3); ``scripts/short_edges.py`` finds all eleven
and none of the nine.

The project's measure
---------------------

``scripts/short_edges.py`` reads a whole GDS, merges each metal layer and
measures:

- on M1 to M3, every pair of facing edges under 31 nm apart, by the rule
  that the two edges' kinds give; a tip is an edge of at most 36 nm between
  two convex corners, and a shorter edge that meets a concave corner is a
  step in a side;
- on M4 to M7, every pair of line ends (edges across the routing direction
  between convex corners) that face each other on adjacent tracks (so close
  across the tracks that no wire fits between them) and share no parallel
  run, against 40 nm along the tracks.

It does not take the manual's S.4 of M4 to M7 ("that share a parallel
run length") as a rule of its own: two line ends that face each other and
share a run overlap, and M4.S.5's least parallel run, which the deck
checks, governs them. Line ends that end side by side (in step) on adjacent
tracks are not measured.

``make short-edges-cases`` (in CI too) runs the drawn cases, needs exactly
the eleven found, and measures each cell of the kit's R, L and SL libraries
on its own: none holds such a gap, so each gap found in a level comes from
the flow's own shapes. ``make short-edges`` then measures both levels'
final GDS; it is part of ``make checks``.

Runs
----

1. The tile at 2dd6aad's flow (its inputs have not changed since), built
   from an empty folder on a new machine, ``make tile-final tile-abstract``
   at 14 threads, about 23:20 to 23:55 UTC. Measured: **10,472 gaps**: 6,607
   M1.S.2 and 2,292 M1.S.4, each at the M1 pad of a V1 that the router had
   landed off the centre of a cell pin, so that the pad stands out of the
   pin as a line end 18 to 19 nm from the cell's next M1 shape; 1,449
   M3.S.2 at the 34 nm tall M3 pads of the power grid's M2-M5 via stacks,
   21 nm from wires on the next M3 track; 124 M4.S.3 at the same stacks'
   M4 pads, which lie off the M4 tracks and end 3 nm along the track from a
   router's via pad. The kit's M1 has no end-of-line rule, and the kit's M3
   counts only edges under 25 nm as line ends and keeps 18 nm in front of
   them, so the router saw none of these.
2. The top with only the pin change (build A), ``make top-final`` from
   00:00 UTC on that tile. Its detailed route was killed (signal 9) at 60%
   of the first pass, 16 minutes in, at 17.4 GB, on a machine of 48 GB:
   beside it the trial tile of the next item routed at about 16 GB, and a
   run of the flow's deck over the whole tile (item 5) was still running.
   Nothing of it was kept.
3. A trial tile in a folder of its own, from its floorplan, with the grid's
   M2-M5 stacks on the M3 and M4 tracks (``add_pdn_connect -ongrid {M3
   M4}``, which joins the pads with M3 of 37 nm or more where the tracks
   miss the rail) and a technology LEF with M1's end-of-line rule. Measured:
   9,648 gaps: M1 unchanged (6,620 and 2,290), 738 M3.S.2 (the stacks whose
   M3 pad stays 34 nm tall now stand on the track, 18 nm from the next),
   no M4.S.3. The M1 rule had not reached the router: the tile's database
   takes its technology at synthesis, and the trial began after it.
4. The tile with ``flow/asap7_tech.py``'s LEF from synthesis (M1 and M3:
   25 nm in front of an edge under 37 nm, 31 nm between two such edges, the
   form that the kit's LEF gives M2 and M3) and the stacks on the tracks,
   ``make tile-final tile-abstract`` at 10ecfda, 14 threads, 00:58 to 01:40
   UTC. The detailed route ended with no violation (16,341 at the first
   pass, then 2,314, 1,751, 48, 2, 2, 0), and the global route's worst setup
   slack was +33.2 ps. Measured: **no gap** on M1 to M6.
5. The flow's deck over the whole tile, from 23:58 UTC (KLayout, the
   deck's own 8 threads). After 16 minutes it was still in the front-end
   rules, which only the kit's cells feed, and a second run began on a copy
   of the GDS with only V0 and the metal and via layers; that one reached
   line 316 of the deck's 561 in 45 minutes and was stopped. The command
   meant to stop the first missed its process, which was found at 02:01
   holding 34 GB and then stopped; it is the likely cause of build A's
   loss. No run of the deck over a whole die was made: at the top's area it
   would take hours.
6. The top (build B) on the tile of item 4, ``make top-final`` at 10ecfda,
   14 threads, 01:42 to 04:14 UTC. Detailed route: 17,662 violations at the
   first pass, none at the end. Timing ECO: 2 clock nets split, 197 hold
   buffers, then +36.44 ps setup and +1.25 ps hold on its extraction;
   threshold-voltage stage: 2 swaps (hold 3.36 ps in its session). ``make
   top-routed-picture`` drew runs/decoder/routed.png from it.
7. ``scripts/short_edges.py`` on the top's GDS of item 6 (the tiles merged
   in): **no gap** on M1 to M7, in 15.5 minutes.
8. The top's sign-off run on item 6 (``--record``, 12 threads, 04:16 to
   04:53 UTC): **SIGNOFF FAIL**, 26 passed; failed: drc; open: placement,
   macros (the ``tool:`` rows). The deck ran on 296 of the die's 1,480
   windows and found 1,171 markers of M4.W.3 (the vertical width of M4 may
   not be an even multiple of its least width), every one at an SRAM's
   grid: pdngen sizes the M4 pad of the via between an SRAM's M4 supply pin
   and an M5 strap to their overlap, 96 nm (four widths). Every other check passed: setup +36.442 ps at SS, hold +3.356 ps at FF,
   port register skew 39.2 ps at most (limit 62.5), IR drop 1.49% on VDD
   and 1.50% on VSS, 88.482 mW.
9. ``flow/decoder/via_pads.tcl`` (691bc2e), sourced in the final stage
   before the final database is written, replaces each supply via whose M4
   pad is an even number of widths tall by a copy one width shorter about
   the same centre (72 nm, 24 nm of enclosure above and below the cuts).
   Only metal is removed, so the route stands; only the final stage ran
   again (``make top-final``, from 04:55 UTC).
10. The final stage of item 9 (04:55 to 05:05 UTC) replaced 3,724 via
    placements of the one via definition with a 96 nm M4 pad
    (``VIA45_1_2_58_58``). ``make short-edges`` on both final GDS files:
    the drawn cases as above, the three cell libraries with no gap, and
    **no gap** in the tile or in the top.
11. The top's sign-off run on item 10 (``--record``, 12 threads, 05:05 to
    05:40 UTC): **SIGNOFF OPEN, 27 passed; open: placement, macros** (the
    ``tool:`` rows: 8 tiles in padding, 19,370 overlaps). drc passes on its
    296 windows. Setup +36.442 ps at SS (``u_readout_if/beat_patch[0]`` to
    ``u_weight_unit/g_lane[0].u_lane/cal_q[0]``), hold +3.356 ps at FF in
    every mode (``u_weight_unit/bus_enable[2]`` to
    ``u_wbus_slice_west/out_enable[2]``), port register skew 39.2 ps at SS,
    clock slew 44.596 ps at TT, clock skew 85.9 ps, IR drop 1.49% on VDD and
    1.50% on VSS, 88.482 mW, 51,195 placed cells, 7,349.6 um2 of cells,
    609,960 um of wire. The tile's sign-off run (``--record``, 3 threads,
    01:42 to 02:10 UTC) had ended in SIGNOFF PASS (27 passed): setup
    +34.781 ps, hold +16.338 ps, 4.745 mW, IR drop 0.30% on VDD and 0.23% on
    VSS, clock slew 29.5 ps.
12. The project checks on items 10 and 11, each step of ``make checks`` run
    on its own, several side by side (05:23 to 06:25 UTC): four-state reset
    check at both levels, SLVT share (top 23.43%, tile 0.02%), scan shift
    through all 40 chains, flat timing (setup +34.8 ps at SS, hold +3.4 ps
    at FF in every mode), IR maps (at most 1.20% on VDD and 1.27% on VSS at
    a tile's cells), floorplan check (52,736 checks; fails on its bad copy),
    tile clock pins (13.7 ps at TT) pass. The MBIST netlist simulation passes (``0000000001`` with good SRAMs, ``0010000011`` with the stuck cell in SRAM 5). ``make views`` wrote 25
    views.
13. ``signoff run signoff/decoder.toml --only drc --seed 17`` on item 10:
    at 2 threads from 05:05 UTC it had read 140 of its windows by 06:25 and
    was stopped, and it began again at 12 threads at 06:25; by 06:40 it
    had read 60 windows, and at 06:55 it ended with drc passed on its 296
    windows (SIGNOFF PARTIAL, as for any ``--only`` run).
14. CI (``.ci/run`` in a fresh clone at 33e1633, empty HOME): 11 passed, 0
    failed, the new ``short-edges-cases`` step among them.
