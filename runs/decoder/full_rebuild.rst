Both levels rebuilt from a clean build folder (K40e)
====================================================

The machine was replaced, and with it the build folder. Both levels were
rebuilt from committed files with the flow at commit 5997bc1 (the flow of
commit 736869d with the thread counts pinned: tile 8, top 14): ``make
tile-final tile-abstract``, then ``make top-final``. The top run is K40e.

Tile
----

The tile repeats its signed-off build exactly: global route printed
``global route: worst setup slack 49.9 ps, least to go on -20 ps``, and the
detailed router converged in the same seven passes (15,390, 2,137, 1,554,
28, 2, 2 and 0 violations), here in 61 minutes (32 on the earlier
machine). ``signoff run signoff/decoder_tile.toml --record`` (two cores,
about 70 minutes) closed with:

.. code-block:: text

   SIGNOFF PASS decoder_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

with setup +33.975 ps at SS, hold +17.041 ps at FF and 13,526 timed
endpoints, as before; the power figure moved from 4.67302 to 4.67289 mW.

Top up to global route
----------------------

Synthesis, floorplan, placement and the clock tree ran in about 40
minutes. The global route repeats K40d's to the figure: 11 extra
iterations, 740,500 um, no overflow; its repair inserted 171 buffers in 109
nets (107 slew and 2 capacitance misses) and 163 hold buffers (443
endpoints under the 10 ps margin), with no setup miss at SS.

Top: detailed route and final stage
-----------------------------------

The detailed router (14 threads) took 2 h 15 min on this machine, whose
cores run at 2.0 GHz (K40d: 64 minutes on 13 threads). Markers pass by
pass differ from K40d's, but the result is the same wire and via count:

.. code-block:: text

   17,443   2,231   1,296   50   0          636,953 um, 577,693 vias

At that speed the timing ECO (about 72 minutes on the earlier machine, two
hours or more here) and a whole sign-off run after it would not end within
the session, so the route's own result was taken through the final stage
without the ECO (``make top-final DECODER_ECO=0``, 12 minutes). The final
report reads the same as K40d's route before its ECO: worst setup +18.93
ps, TNS 0, and the flow's own drop analysis (over its own sources, not the
bumps) ``Percentage drop : 3.81 %`` on VDD and 3.46% on VSS.

Top sign-off of layout, timing and lvs (K40e, without the ECO)
--------------------------------------------------------------

``signoff run signoff/decoder.toml --only layout,timing,lvs --out
build/signoff_k40e/decoder`` on the final database (drc and the function
and logic groups left out for time; about 45 minutes). Against K40c's whole
run:

.. code-block:: text

   PASS  power, parasitics, corners, grid, exceptions, constrained, sdc, ir
   PASS  lvs (K40c: 6 wires of the database missing from the GDS; the
         row was then stale, so the run printed FAIL on pending/* alone)
   OPEN  slack       57 of 63 items passed: setup passes in every mode at
                     every corner (K40c: -393.5 ps at SS); hold
                     -10.548 ps at FF in func and shift (21 endpoints,
                     u_cfg_shadow/shadow_spatial[4] to SRAM 0 wd_in[36]),
                     -10.13 ps at FF in mbist (17, scan_in[32]), and
                     -0.018 ps at TT (ro_data[3] to u_readout_if/skid_data[3])
   OPEN  electrical  slew at SS: 224 pins over 320 ps, worst 406.9 ps
                     (K40c: 1,534, worst 2.28 ns); TT 44, FF 53
   OPEN  clocks      port register skew passes (K40c: 137 ps); clock slew
                     174.75 ps at TT (limit 60) at g_memory[2].u_collar,
                     340 of 8,618 clock pins
   OPEN  placement, macros   the tool items, as before

The hold misses are what K40d's timing ECO mended on the same route (to
+10.0 ps in its session, including the input-port paths); the slew misses
are nets that the repairs before routing sized with estimated wires and
no slew margin. The clock slew at the collar registers is the tree's own.

Routing check: supply rails over the SRAMs
------------------------------------------

K40e's routing check passed the router's own rules (K40c's minimum-area and
corner-spacing misses came from the ECO's database) and reported 24 shorts
of VSS to the SRAMs' M2 obstructions, the first at g_memory[0] (167.606,
117.720 um). They come from the floorplan: ``flow/decoder/pdn.tcl`` ends
each collar row's M2 rails 0.1 um short of an SRAM east of the row, but
took the last such SRAM in its list rather than the nearest, so the rails
of tile columns 0 to 2 run on over the SRAMs and the tiles' L of the same
tile row. Read from the sign-off run's shape dump: 147 to 441 M2 rails of
each supply cross each SRAM of columns 0 to 2. K40c's floorplan (commit
c097060) had the same rails.

The script now takes the nearest SRAM. Its floorplan stage alone
(``make top-floorplan DECODER_WORK=build/decoder_fpfix``) printed

.. code-block:: text

   notch rails: 1076 collar rows joined to M5 straps, 100 rows beyond the straps removed
   (K40e: 1151 joined, 25 removed)

and a count of M2 supply shapes over an SRAM in ``2_floorplan.odb`` gave 0
(K40e: 3,528). The 75 more rows removed are collar rows whose own rails
now meet no M5 strap pair of their net. The same folder's placement
(``make top-place``, 4 threads, so not the pinned run) legalized every cell,
the collar cells in the rows left included, and wrote ``3_place.odb``; its
report reads worst slack -651.5 ps with ideal clocks against K40e's -640.4
ps at the same stage (both before the tree and its port budgets).

drc on K40e
-----------

``signoff run signoff/decoder.toml --only drc --out
build/signoff_k40e_drc/decoder`` on K40e's final GDS and database, run in
the next session beside K40f's detailed route (niced; 2 h 42 min):

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 9720 s
           fail pending/*: nothing fails under the pending row decoder:drc: remove the row
           note: the deck ran on 296 of the die's 1480 windows; --seed draws others
           note: 276751 markers lie in 20 rules that stock blocks break too, and are not judged

The GDS holds every wire, via and pin of the database, and the deck finds
no marker outside the rules that stock blocks break (``drc_violations``
0). K40c's 38,037 M2 enclosures of V1 and its corner and spacing markers
came with its ECO, whose database had lost the router's patches; the route
without an ECO is clean on the same windows. The pending row goes.

Project checks on K40e
----------------------

``make -k -j 3 checks CHECKS_TOP_OUT=build/signoff_k40e/decoder`` on the
final netlists of this run and the tile's:

.. code-block:: text

   VT SHARE PASS: SLVT 0.00% of cells (tile), 21.95% (top), limit 28%
   XCHECK PASS (RTL, and the final netlists: 447 samples, 0 unknown)
   SCAN SHIFT PASS (the tile's four chains, the top's 40)
   MBIST NETLIST PASS (good SRAMs pass; the stuck cell in SRAM 5 is found)
   flat timing func  SS: setup +18.9 ps, hold +17.8 ps   FF: setup +279.3 ps, hold -10.5 ps
   flat timing shift SS: setup +59.3 ps, hold +18.8 ps   FF: setup +222.6 ps, hold -6.0 ps
   flat timing mbist SS: setup +18.9 ps, hold +17.8 ps   FF: setup +279.3 ps, hold -6.0 ps
   floorplan checks: 52169 passed, 8 failed (each SRAM's 2 um halo, as before)
   ir_maps: 8 tile pictures and summary.txt written to runs/decoder/ir
            (worst sum 1.23%, within 0.01 mV of K40c's)
