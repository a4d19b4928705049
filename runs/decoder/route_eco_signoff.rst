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

(filled in below from ``build/signoff/decoder/report.json``)
