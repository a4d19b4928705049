Hierarchical and flat hold on paths out of the tiles
====================================================

K44's sign-off read hold at FF with the tiles' timing views at +4.272 ps,
and the project's flat timing, with the tiles' netlists and parasitics in
place, at -7.1 ps on the path from ``u_tile4/tile_id_q[1]`` through
``u_tile4/pr_data[30]`` to ``g_pair[4].g_stage[0].u_slice/skid_data[30]``.
This record finds the cause with probes on K44's signed-off layout (build
of ``build/k44``, sign-off at commit 3cceb66) and on the tile of commit
0191ccb, and gives the fixes of commit 5663e29.

Measurement
-----------

Both timings were read at FF in func mode for the worst hold path through
each output pin of every tile (296 pins): hierarchical as sign-off reads it
(the layout, its SPEF, the tiles' views), flat as ``make flat-timing`` reads
it. Hierarchical minus flat slack, by pin group:

.. list-table::
   :header-rows: 1

   * - pins
     - paths
     - least (ps)
     - most (ps)
     - mean (ps)
   * - ``pr_data``
     - 232
     - -0.6
     - 26.3
     - 17.5
   * - ``pr_valid``
     - 8
     - 16.9
     - 18.6
     - 17.9
   * - ``scan_out``
     - 32
     - 4.6
     - 20.7
     - 14.2
   * - ``st_busy``, ``st_overrun``
     - 16
     - 13.2
     - 16.3
     - 14.8
   * - ``wl_ready``
     - 8
     - 16.8
     - 17.3
     - 17.0

Six paths miss hold flat (``pr_data[30]`` -7.06 ps, ``pr_data[28]``
-6.73, ``pr_data[18]`` -5.19, ``pr_data[31]`` -3.27, ``wl_ready`` -2.81,
``pr_data[22]`` -1.36 ps, all from ``u_tile4``); hierarchical timing gave
each of them +13 to +18 ps. The error is systematic on every output, so it
lies in the views rather than in a wire of the top.

Causes
------

1. **The output load is counted twice.** The views are written by
   ``write_timing_model`` under the tile's func constraints, which give
   every output ``set_load 10``. The command adds that load to every index
   of each output's table. Writing the fast view again without the load
   (nothing else changed) lowered the clock-to-output arcs at the first
   index by 13.1 ps (``wl_ready``, 215.9 to 202.8 ps), 14.1 ps
   (``pr_data[26]``) and 20.7 ps (``pr_data[30]``). Derates and clock
   uncertainty do not enter the views: without them the fast view is the
   same file byte for byte.
2. **An arc holds the late delay.** The tile alone at FF, without derates,
   with 1.44 fF on ``wl_ready``, takes 196.2 ps from ``clk`` to the pin on
   the early path and 203.2 ps on the late one. The view without the load
   gives 202.8 ps: the late delay. Flat timing reads a hold path with the
   early one. This leaves about 4 ps (``wl_ready`` 17.2 against 13.1 ps,
   ``pr_data[26]`` 18.1 against 14.1 ps).
3. **Port buffers far from their pins.** The placer had pulled the pair
   stream's output buffers towards the logic: 30 ports of the tile had their
   buffer 47 to 120 um from the pin (``pr_data[30]`` 110.8 um, ``pr_ready``
   119.6 um). Each such boundary net is a resistive wire between the tile's
   last cell and its pin (48 ps and 172 ps of slew at FF into 10 fF for
   ``pr_data[30]``), which the view models with a lumped load and whose
   wire capacitance it gives as the output pin's capacitance (22.4 fF).

Fixes (commit 5663e29)
----------------------

- ``flow/decoder_tile/abstract.tcl`` and ``flow/decoder/views.tcl`` write
  the views from the func constraints without ``set_load`` as well as
  without ``set_driving_cell``.
- ``flow/decoder/flow.sdc``, which only the top's flow reads, times the
  tiles' arcs at an early derate of 0.92: sign-off's 0.95 times the early
  to late ratio of cause 2 (0.965). Sign-off keeps 0.95, so it reads those
  paths up to about 7 ps better than the flow repaired them.
- ``flow/decoder_tile/port_buffers.tcl`` (before the repair that follows
  global placement) moves each port buffer beside its pin, inside the L.
  The long wire then lies between two of the tile's own cells, where the
  view is exact, and the repair buffers it as it needs.

Tile probe
----------

The tile of commit 5663e29 was built from the synthesis and floorplan of
commit 0191ccb's build (unchanged inputs) in a folder of its own at 14
threads. The hook moved 110 port buffers, the farthest by 118.8 um. At
global route: setup +35.1 ps (0191ccb: +45.0 ps), hold +20.1 ps (+20.0 ps).
The fast view's 40 output pins now carry 0.08 to 0.42 fF (before, 31 of
them carried more than 1 fF, up to 28.1 fF), and its ``pr_data[30]`` arc is
218.0 ps at the first index, with the wire from the logic inside it.

The probe's whole ``signoff run signoff/decoder_tile.toml`` (in a folder of
its own, not recorded) passed 27 checks, with setup +45.885 ps at SS, hold
+17.709 ps at FF and 4.7432 mW, and failed electrical on one pin:
``output1798/A`` at 321.3 ps of slew at SS against 320 ps, in func and
shift, the routed wire of a port net that the repair after placement had met
on the placement estimate. Commit 96ac41e therefore has the tile's repairs
after placement and at global route aim 20% under the slew and capacitance
limits (``SLEW_MARGIN``, ``CAP_MARGIN``), as the top's repairs after the
tree do.

Outcome
-------

The clean build of commit 96ac41e, with its threshold-voltage stage run
again at bed2088 (runs/release_build_bed2088.rst), is the first top built with these
views. Its worst hold at FF is +3.0 ps in flat timing in func, shift and
mbist, and +3.004 ps in sign-off's hierarchical timing, at the endpoint that
the stage aimed at 3 ps; K44 read -7.1 ps flat against +4.272 ps
hierarchical. The tile signs off with setup +30.907 ps and hold +17.546 ps.
