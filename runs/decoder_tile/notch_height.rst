Notch 46.08 um high (tile rebuilt from the floorplan)
=====================================================

Cause
-----

The top's floorplan check (``make floorplan-check``) failed on K40f's
final database only on the SRAM halo: 1.984 um, not 2 um, on one edge of
each SRAM. The fakeram is 42 um high and the notch was 46 um, so the SRAM
with a 2 um halo above and below filled it exactly; the top centres the
SRAM in the notch and then moves it by up to half an M4 track pitch
(24 nm; 16 nm on K40f) to put its pin centres on the M4 tracks
(``flow/decoder/floorplan.tcl``), which took the 16 nm from one halo.

Change (commit 86d8bd4)
-----------------------

``NOTCH_HEIGHT`` in ``flow/decoder_tile/config.mk`` is 46.08 um: centred,
the SRAM has 2.04 um above and below, and at least 2.016 um after any
shift onto the tracks. The rows stay as they were: the first row over
the notch's 1.08 um margin starts at 47.25 um both before and after. The
notch's routing obstruction and the pins on its inner edge follow the
setting.

Run
---

``make tile-abstract`` from a copy of the tile's build folder (synthesis
unchanged, so the flow restarted at the floorplan), 8 threads, run at a
low priority beside the top's timing ECO; ``make tile-check`` on the new
floorplan and placement; then ``signoff run signoff/decoder_tile.toml``
in a separate checkout of commit 9ad6a96 whose build folder holds this
tile, with the lock compared (``PASS lock``).

.. code-block:: text

   PASS notch size: 24.0 x 46.08 um for an SRAM and halo of 20.72 x 46.00 um
   PASS utilization: 57.1% of 9947 um2 of rows at the floorplan, target 58.0%
   ...
   11 passed, 0 failed

Detailed route: 0 markers after the seventh pass. Final report: worst
setup +30.76 ps, TNS 0.

.. code-block:: text

   figures: ... cell_area_um2=5788.6 wire_length_um=2.2078e+05 power_mw=4.6825
     period_ns=1.25 setup_slack_ns=0.030755 hold_slack_ns=0.017033 timed_endpoints=13526
   SIGNOFF PASS decoder_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

Against the tile before the change (``rebuild_without_recoding``): setup
+30.8 ps (+34.0), hold at FF +17.0 ps (+17.0), cell area 5,788.6 um2
(5,786), wire 220,780 um. The run's figures were not written to
``runs/signoff.csv`` (no ``--record``); the next whole sign-off run of
the tile in the main build folder records them.

The top has not yet been built on this tile: the tile's views change the
top's synthesis inputs, so the top rebuilds from synthesis. A top run on
it (K41, flow at 9ad6a96) reached global route with no overflow (setup
+4.24 ps, hold +10.03 ps on the global route's estimate) and was stopped
in its detailed route, which together with the top's sign-off run would
not have fitted in memory (``decoder/eco_vt_hold``).

Recorded sign-off on a new machine
----------------------------------

The machine was replaced, and the tile was rebuilt from an empty build
folder with the flow at commit 6f05d68 (tile flow unchanged since commit
86d8bd4): ``make tile-final tile-abstract``, 8 threads, about 3 h 20 min
with the detailed route. Global route printed ``global route: worst setup
slack 45.0 ps, least to go on -20 ps``, and the detailed router converged
in seven passes (15,010, 1,971, 1,508, 50, 2, 2 and 0 violations).
``signoff run signoff/decoder_tile.toml --record --out
build/signoff/decoder_tile`` (about 30 minutes here):

.. code-block:: text

   figures: ... synth_cells=46037 die_area_um2=11566 core_area_um2=11057 cell_area_um2=5788.6
     wire_length_um=2.2078e+05 power_mw=4.6825 period_ns=1.25 setup_slack_ns=0.030755
     hold_slack_ns=0.017033 timed_endpoints=13526 exceptions=4 excepted_endpoints=0
   SIGNOFF PASS decoder_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The figures are those of the unrecorded run above, to the last digit, and
are now in ``runs/signoff.csv``.

Rebuild at 14 threads
---------------------

The machine was replaced again, and the flow's thread counts are now
pinned at 14 (commit d5f3de4), so that the tile, which the top waits for,
runs alone on all but one core. ``make tile-final tile-abstract`` from an
empty build folder took 31 minutes from synthesis to the abstract views
(detailed route: 12 min 27 s elapsed, 2 h 23 min of processor time, peak
16.4 GB). Global route again printed ``worst setup slack 45.0 ps``, and the
detailed router's seven passes left the same counts as at 8 threads
(15,010, 1,971, 1,508, 50, 2, 2 and 0 violations). The earlier rebuild's
3 h 20 min was run at a low priority beside other work and is not a
measure of the flow.

``signoff run signoff/decoder_tile.toml --record --out
build/signoff/decoder_tile`` (niced, beside the top's synthesis to
detailed route, about 20 minutes) printed the same figures line and
``SIGNOFF PASS decoder_tile: 26 passed``; ``runs/signoff.csv`` came out
byte for byte as before.
