Timing ECO and hold swaps on K40f's route
=========================================

K40f's route (flow 74b4488, ``notch_clock_tree``) went through the timing
ECO (``flow/decoder/eco_timing.tcl`` as at 20c2b6d: extracted wires,
registers moved off the tree's upper levels, clock nets split) and then a
new stage of threshold-voltage swaps for hold
(``flow/decoder/eco_vt_hold.tcl``, commit b16d7d4), then the final stage
and a whole sign-off run.

Timing ECO (``make top-final``, 14 threads)
-------------------------------------------

Its session, with the extraction read for both corners:

.. code-block:: text

   eco_timing before, both corners:   worst slack max 38.73   worst slack min -13.63
   clock_releaf: u_pair_collect/u_fifo/store_q[10][8] from clknet_4_12__leaf_clk_regs to clknet_leaf_103_clk_regs (6.75 um)
   eco_timing: 41 clock nets split
   [INFO RSZ-0038] Inserted 82 buffers in 67 nets.      (72 slew violations; 7 cells resized)
   [INFO RSZ-0032] Inserted 408 hold buffers.           (305 endpoints)
   eco_timing: 538 new or resized cells
   eco_timing: wires of 48924 signal nets removed
   detailed route: 0 markers, 608,581 um, 567,233 vias, 1 h 54 min (peak 22.3 GB)
   eco_timing after, both corners:    worst slack max 43.64   worst slack min -7.90

The repair left hold at +10.0 ps in its session; the route of the whole
netlist that follows took it to -7.9 ps. A whole sign-off run of this
database (the final stage took 12 minutes) was stopped by the kernel's
out-of-memory killer in its drc check (the sign-off runner held 28 GB while
another top's global route and detailed route ran beside it); the checks
that had ended by then read:

- electrical: every item passes (K40f: 8 pins over 320 ps at SS), so the
  ``decoder:electrical`` pending row failed as stale;
- slack: hold -7.90 ps at FF in func and shift (13 endpoints, all into
  SRAM 3's write data and address and three ``g_memory[3].u_ring``
  registers), -7.65 ps at FF in mbist (5 endpoints); setup passes in every
  mode at every corner;
- placement and macros: the two tool items, as before (19,400 overlaps);
- the function, structure, crossings, grid, power and corners checks pass.

The hold misses sit behind the SRAM's clock: ``clkbuf_sram_g_memory_3_*``
takes 77 ps at FF from its level-4 buffer over a wire into the notch, so
the SRAM's clock pin is 94 ps later than the ring registers' that launch
its write data.

Hold swaps (``flow/decoder/eco_vt_hold.tcl``)
---------------------------------------------

A flavour of an ASAP7 cell has the footprint and pins of the others, so a
slower one on a routed database changes no wire. The stage takes, for each
endpoint under 3 ps at either corner, the data-path cell nearest to the
endpoint (the launching register last) that is not yet RVT, swaps it one
flavour slower (SLVT to LVT, LVT to RVT) where the setup slack through it
is at least 100 ps, and repeats for up to six rounds. Three sessions: the
swaps are chosen with extracted wires, applied to the routed database read
afresh, and judged with a new extraction.

.. code-block:: text

   eco_vt_hold before: worst setup 43.64 ps, worst hold -7.90 ps
   eco_vt_hold: 37 cells swapped, worst hold in this session 3.01 ps
   eco_vt_hold: 24 swaps written to .../5_route_vt.swaps
   eco_vt_hold: 24 swaps applied, written to .../5_route_vt.odb
   eco_vt_hold before: worst setup 43.64 ps, worst hold 3.01 ps      (check session)

Three faults of the first versions, each seen and mended before the result
above:

- the flavours were ordered SLVT, RVT, LVT; LVT is faster than RVT, so the
  second swap sped cells up and hold fell to -13.7 ps;
- after the swaps the planning session printed setup -749 ps, where a new
  session on the same database read +43.64 ps: the timer's setup figure
  after ``replace_cell`` is not to be trusted, so a session of its own now
  judges the result (and fails the stage on any setup miss);
- the database was written from the session that had extracted it, and
  came out 15 MB smaller: the extraction drops the router's patches (an
  earlier ECO that did so had 32,993 minimum-area misses on M2 at
  sign-off). That final database was discarded before sign-off; the swaps
  are now applied in a session that never extracts.

The clock tree stage's inputs had changed at 9ad6a96 (``decoder/
notch_clock_tree`` had no such stage), so ``make top-vt-hold`` began the
clock tree stage again in this build folder; it was stopped, and only
``4_cts.odb`` was lost. The swap and final stages then ran with
``make -o build/decoder/eco.done top-final``, which takes the route and
the ECO as they stand.

Sign-off
--------

``signoff run signoff/decoder.toml --record`` on the final database
(pending rows for slack, electrical and clocks removed before the run):

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  slack        63 of 63 items passed
   PASS  ir, lvs, routing (6 of 6), drc (3 of 3; 296 of 1,480 windows), power, grid, sdc, constrained, exceptions
   FAIL  clocks       31 of 33 items passed
           fail port_skew/func/SS/clk: 0.062745 ns (at most 0.0625), u_pair_collect/u_fifo/store_q[8][8]$_DFFE_PP_/CLK
                at 0.4946, mean 0.5574; 3 of 693 port registers over
           fail port_skew/mbist/SS/clk: the same
   OPEN  placement, macros (the tool items)
   figures: ... cell_area_um2=7056.6 wire_length_um=6.0858e+05 power_mw=87.457 period_ns=1.25
     setup_slack_ns=0.043642 hold_slack_ns=0.003009 timed_endpoints=55686
   SIGNOFF FAIL decoder (not signed off): 26 passed; failed: clocks; open: placement, macros

Hold now passes in every mode (+3.01 ps at FF, as the swap stage's check
session read it), setup +43.64 ps, and the electrical and clock slew items that K40f
missed pass. The one miss is port skew, by 0.245 ps: the three registers
that arrive early all hang on ``clknet_leaf_107_clk_regs``, whose BUFx12
stands 4 um from them. The clock tree and the ECO's splits set the port
registers' mean; the hold swaps changed no clock cell. The cell area grew
by 46.5 um2 over K40f's (the ECO's buffers); IR drop 1.43% / 1.50% as
before; power 87.457 mW.

Not done: a scripted fix of the port skew on this database (a slower
flavour of that leaf buffer would delay its 24 registers by a few ps); the
next top run is built on the new tile (``decoder_tile/notch_height``),
whose clock tree stage already moves such registers and splits slow
nets.

Project checks
--------------

``make -k xcheck vt-share scan-shift mbist-netlist floorplan-check`` and
``make -k flat-timing ir-maps``, both with ``CHECKS_TOP_OUT`` at this
sign-off run and the tile's sign-off run of commit 5997bc1:

.. code-block:: text

   XCHECK PASS (RTL, and the final netlists: 447 samples, 0 unknown)
   VT SHARE PASS: SLVT 0.00% of cells (tile), 22.77% (top), limit 28%
   SCAN SHIFT PASS (the tile's four chains, the top's 40)
   flat timing func  SS: setup +34.0 ps, hold +15.8 ps   FF: setup +323.1 ps, hold +3.0 ps
   flat timing shift SS: setup +92.9 ps, hold +25.4 ps   FF: setup +279.3 ps, hold +3.0 ps
   flat timing mbist SS: setup +34.0 ps, hold +15.8 ps   FF: setup +323.1 ps, hold +3.1 ps
   FLAT TIMING PASS (each of the six)
   ir_maps: worst at a tile's pins with the tile's own drop 7.74 mV (1.23%, VSS, u_tile6)
   MBIST NETLIST PASS (good SRAMs: done, no fail, 974 s; stuck cell in SRAM 5:
     status 0010000011, failing SRAMs 5, 971 s)
   floorplan checks: 50702 passed, 8 failed (each SRAM's 2 um halo; 19,400
     instances inside the notches, 0 over an L)

Flat timing across the hierarchy agrees with sign-off's hold (+3.0 ps at
FF) and reads setup 9.6 ps tighter at SS (+34.0 ps), inside the tiles.
The IR maps in ``runs/decoder/ir`` are redrawn from this run.

