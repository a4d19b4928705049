Top route, timing ECO and first sign-off run
=============================================

Run K40c repeated from its clock-tree database (flow at commit c097060,
fill step at 34a9a6b), then taken through a timing ECO, the final stage
and the first whole ``signoff run`` of the top. Timing in the ECO comes
from its own session (``flow/decoder/eco_timing.tcl``: both corners
loaded, the flow's SDC with ``scan_en`` and ``test_mode`` free, wires
extracted with the platform's rules); the stage figures below come from
``scripts/stage_timing.tcl`` on one corner with the final report's SPEF.

Route
-----

Global route: no overflow after all 30 extra iterations (11.8 minutes for
the stage). Detailed route on 14 threads, 69 minutes, the same markers pass
by pass as the first K40c route, and the same wire (653,614 um, 579,646
vias):

.. code-block:: text

   17,184   2,191   1,367   66   2   2   0

The fill step (now ``flow/decoder/fill_util.tcl``) took 11 s and removed
254 fillers from the one-site grid rows.

Hold after routing
------------------

With extracted wires, hold at FF is far below the clock-tree figure
(+2.5 ps with estimated wires): -73.4 ps in the ECO's session, with 1,524
endpoints under its 10 ps margin; -59.1 ps at FF in shift on the routed
database before the ECO (stage_timing, the final report's SPEF of a final
stage run on it). Two kinds of path lead:

- the SRAMs' write inputs. ``g_memory[3]``'s SRAM is clocked at 486 ps
  at FF, the ring registers that feed it at 334 ps. The SRAM's clock
  pin hangs on the leaf that clocks the collar registers its read data
  feeds (``flow/decoder/post_cts.tcl``), and those collar registers sit
  at the end of the deepest branch of the register tree: 14 buffers from
  the clock port, then 34 ps in the leaf buffer and 39 to 45 ps of wire
  from the leaf to the flops in the notch. The ring registers in the
  spine are clocked 130 to 150 ps earlier, so every SRAM write input
  needs that skew plus the SRAM's 50 ps hold time in delay.
- scan hops from the shadow registers (gated clock, 138 ps at FF) to the
  snapshot registers (gated clock, 209 ps, behind four balancing buffers
  that the tree builder put ahead of the snapshot clock gate).

After the tree, with estimated wires, the same SRAM path had 40.7 ps of
clock reconvergence credit; routed, 17.7 ps. The common part of the two
clock paths is shorter in the routed tree.

Timing ECO
----------

.. note::

   Correction, found on K40e's route (``notch_clock_tree``): the ECO's
   session timed without wires. ``extract_parasitics`` keeps its result in
   the extractor, and the script never read it back as SPEF, so every net
   had 0 fF of wire; the setup +329.0 ps and hold -53.56 ps before the
   repair, and the figures after it, are those of a netlist without wires,
   not of the extracted route. On K40e's route the corrected script reads
   +18.93 and -10.55 ps, sign-off's own figures.

``make top-eco`` (``flow/decoder/eco_timing.tcl``) on the routed database:

- ``repair_timing -hold`` with a 10 ps margin took the worst endpoint from
  -73.4 to -18.1 ps and left scan hops from the shadow to the snapshot
  registers (RSZ-0064);
- a buffer on each leftover endpoint's own pin (``insert_buffer
  -load_pins``, 29 buffers) took the worst hold to +10.0 ps; 238 cells
  new or resized in all; setup stayed met;
- a first version routed only the touched nets again. The detailed router
  then routed every net along its guides again against the wires already
  in place, with 725,930 markers 30% into its first pass; it was stopped.
  The ECO now removes every signal wire (49,514 nets) and routes the
  patched netlist as a whole with the flow's global-route reserve: no
  overflow in 6.2 minutes, then on 12 threads

  .. code-block:: text

     16,653   2,111   1,235   26   0

Hold after the ECO's route is -57.8 ps (both corners, the ECO's session):
routing the whole netlist again also routed the clock nets again, and the
skews that the repair had been sized for moved by as much. The ECO as it
stands does not converge on hold; the clock tree's skew between the spine
and the notches has to come down first.

Final stage
-----------

The final report stopped at PSM-0021 (M8 and M9 have no resistance in the
platform); ``flow/decoder/final_report_pre.tcl`` now sets them from the
kit's extraction rules. The flow's own power-grid check then finds every
shape of VDD and VSS connected, so the collar-row fix of the floorplan
holds. The flow's own drop analysis, with its default sources, reads
3.48% on VDD and 3.25% on VSS; it is not the sign-off figure (sign-off
feeds the grid at the bumps).

First sign-off run
------------------

``signoff run signoff/decoder.toml -j 8 --record`` on the final database
(58 minutes; drc took most of it). Its pending list was still the one
written before the top had a final database, so most checks that passed
fail only on their stale pending rows (``remove the row``); the list is now
rewritten. Verdict and checks, from the run's own summary:

.. code-block:: text

   SIGNOFF FAIL decoder (not signed off)
   PASS lock size bench design coverage mutants levels goals
   checks that passed their items (failing only on a stale pending row):
        structure antenna equiv gatesim crossings parasitics corners grid
        rtl power constrained exceptions sdc ir record
   OPEN placement  padding (8): u_tile0 ... u_tile7
   OPEN macros     22033 overlaps: each SRAM and each cell in a notch with its tile's box
   OPEN electrical slew/func/SS: 1534 pins over; worst 2.276 ns (at most 0.32);
                   capacitance: 29 pins over; worst 95.93 fF (at most 46.08)
   OPEN slack      setup/func/SS -0.39354 ns; hold/func/SS -0.32142 ns;
                   hold/func/FF -0.30861 ns; output_setup/shift/SS -0.42806 ns;
                   setup/mbist/SS -0.22631 ns
   OPEN clocks     port_skew/func/SS/clk 0.13675 ns (at most 0.0625);
                   slew/func/TT 162.54 ps (at most 60) at g_memory[4].u_collar
   OPEN lvs        gds/wires: 6 wires, vias or pins of the database are missing from the GDS
   OPEN routing    Min_Area/M2 32993, Min_Area/M3 2300, Corner_Spacing M2..M6
                   426/3607/1348/223/9, a few end-of-line
   OPEN drc        V1.M2.EN.2 38037, M3.S.6 2822, M2.S.6 393, V1.S.3 16, M4.S.2 6, M2.S.2 1
                   (296 of 1480 windows)

Figures written to ``runs/signoff.csv``: power 87.48 mW, cell area
7,023.5 um2 (the top's own cells), 654,941 um of wire, worst setup
-428.1 ps and hold -321.4 ps. Static IR drop at the bumps: 8.99 mV (1.43%)
on VDD and 9.45 mV (1.50%) on VSS, under the 1.8% limit.

The routing check notes that no wire has a patch: the ECO wrote its
database after its last ``extract_parasitics``, which drops the detailed
router's patches. The minimum-area misses and most of the M2 enclosures of
V1 in drc fit that; the ECO now writes before extracting. The six wires
missing from the GDS (M2, in the spine) are not yet traced; the
three looked at lie over SDFHx1 scan flops of the readout interface, the
fabric registers and the shadow registers.

Project checks on the final netlists
------------------------------------

- Scan shift through all 40 chains of the top (its own 8 and the tiles'
  32): ``SCAN SHIFT PASS``, 0 wrong bits in each chain.
- Four-state reset check on the final netlists: ``XCHECK 447 samples,
  0 unknown``, pass.
- MBIST through the TAP on the final top netlist with the tile's:
  ``MBIST NETLIST PASS`` (good SRAMs pass, a stuck cell in SRAM 5 is
  found).
- IR maps (``make ir-maps``): the top run's drop at each tile's supply
  pins plus the tile's own run, 5.50 to 7.42 mV (0.87 to 1.18%) on VDD and
  4.83 to 7.73 mV (0.77 to 1.23%) on VSS; pictures in ``runs/decoder/ir``.
- Flat timing (``make flat-timing``): the parasitic check passes once
  drivers without a load are left out (216: the tree's dummy loads and
  ``htrans[0]``), and fails as it should with one tile copy's SPEF left
  out (49,367 drivers). Worst slacks, setup / hold: func SS -393.5 /
  -321.4 ps, func FF +84.8 / -308.6 ps, shift SS -428.1 / -25.2 ps, shift
  FF -195.8 / -67.8 ps. Hold in shift reads -25.2 ps flat against
  -321.4 ps in sign-off's shift run. In sign-off's hold report
  (``timing/shift/SS/hold.rpt``) the worst path's capture clock passes the
  shadow registers' clock gate (``u_cfg_shadow/u_shadow_gate/u_icg``) with
  469 ps from CLK to GCLK, where the kit's Liberty table gives about 50 ps
  at its 3.5 fF load; that stage alone makes the miss. Why sign-off's
  delay for that gate differs from flat timing's on the same SPEF is not
  yet found.
- Floorplan check (``make floorplan-check``): no instance over a tile's L
  (22,033 in the notches), but each SRAM's halo is 1.984 um on its edge
  towards the L (the SRAMs moved 16 nm onto the M4 tracks at run K40b), so
  the check fails; on a copy with a collar cell moved onto the L it also
  reports that cell.

Not done
--------

The final stage of the route without the ECO (``build/decoder_k40c_noeco``)
was built, but its sign-off run was stopped by the machine's memory limit
(the sign-off process reached 23 GB beside the ECO's 21 GB) after its
first checks; its figures are not used here. The routing and drc checks
were not rerun after the patch fix, since that needs the ECO's route again.
