Top-level mutant survivors and the checks that catch them
==========================================================

The whole sign-off of the top on K43 passed its mutant check with five
survivors, at 28 of 30 mutants over all modules and 17 of 20 in control
logic. The tile's own draw was caught in full.

.. code-block:: text

   all: 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent, 1 set aside)
   control: 85 % (at least 70), 17 of 20 caught (0 others proved equivalent)
   survivor 3 (all): rtl/pair_unit.sv:104: bit 6 of 'oldest_root[k] & {NODE_BITS{second[k]}}' stuck at 0,
       in the logic of u_tile3.u_pair.second_root (Yosys's $and, pin Y, bit 6 of 7)
   survivor 24 (all): rtl/reset_sync.sv:20: u_ahb_regs.test_mode stuck at 0 as the condition of
       'test_mode ? rst_n : stage[1]', in the logic of u_reset_sync.rst_sync_n
   survivor 93 (control): rtl/node_element.sv:202: '|(near_boundary & near_child)' stuck at 0,
       in the logic of u_tile5.u_mesh.g_slot[1].g_ancilla[3].u_node.boundary_next
   survivor 101 (control): rtl/node_element.sv:215: u_tile0.u_mesh.g_slot[0].g_ancilla[0].u_node.restart
       stuck at 0 as the condition of 'if (restart) begin', in the logic of
       u_tile0.u_mesh.g_slot[0].g_ancilla[20].u_node.boundary_q
   survivor 109 (control): rtl/ring_ctrl.sv:192: 'flush_timer != 3'd4' stuck at 0 as the condition of
       'flush_timer <= flush_timer + 3'd1;', in the logic of g_memory[4].u_ring.flush_pending

Causes
------

The RTL is frozen, so each survivor was answered by a check written from
the specification, added at the end of the run that shares its subject.

Survivor 3 drops bit 6 from the root of ancilla 19 when it is the defect
after a matched pair in the oldest slot. A root above 63 exists only in the
last slot, and the bench reached that term only for ancilla 16 (case
``next_pair_root``). The case ``pair_search_roots`` puts a pair (0, 3) and
then a pair of the last lattice rows into the last slot five times, with
ancillas 16 to 20 in turn as the next defect.

Survivor 24 ties the reset synchronizer's bypass off. The only run with
``test_mode`` at 1 released a long reset, after which the core started two
cycles later, and no port showed the difference. In test mode the core's
reset is ``rst_n`` taken at the clock edges, so the new check in
``reset_core`` pulses ``rst_n`` between two rising edges in mid-traffic and
expects nothing to be reset.

Survivor 93 stops node (1, 3) of tile 5 from taking its children's
boundary flag. No case had a boundary contact below a node without a
contact of its own. The case ``boundary_through_child`` gives clusters on
ancillas 3 and 20 their root in round 1 and their only contact one
time-like link below, in round 2.

Survivor 101 keeps node (0, 20) of tile 0 from restarting its boundary flag.
The stale flag lasts one cycle, and it delays the first growth only when
the rest of the window is quiet, so no pair changes and only an exact
round time shows it. The timed case ``boundary_restart`` reuses slot 0
after its round touched the boundary at all eight boundary checks, with
the same checks as defects and no grown edge left.

Survivor 109 clears ring 4's flush busy one cycle after it raises
``cfg_flush``, while ``cfg_flush`` itself keeps its time, so the tile still
retires its window and the pairs are right. Flush busy then falls before the
tile is done, which no run looked at, because the bench waited long after
it fell. In the case ``flush_retire`` each of the eight flushes has one
tile in turn whose window retires last, and the check in ``flush_full``
expects every pair of the rounds before the flush to be out 32 cycles after
flush busy reads 0.

Each check was first run against sign-off's mutated netlist of the K43 run
(``mutated.v``, with the mutant chosen by ``+signoff_mutant``), built with
the new testbench: every run passed without a mutant and failed with its
mutant.

.. code-block:: text

   mutant 3, model_cases:   tile 3 pair 7: got 70ce1f81, expected 70ce1b00
   mutant 24, reset_core:   test_mode_reset: ro_ready low after a pulse of rst_n between two clock edges
                            test_mode_reset: STATUS 00000003 after a pulse that no clock edge saw
   mutant 93, model_cases:  tile 5 pair 0: got ad0daa00, expected ad0daf81
                            SNAP_ROUND_CYCLES2: tiles 4 and 5 took 23 and 61 cycles at most, expected 23 and 23
   mutant 101, model_cases: SNAP_ROUND_CYCLES0: tiles 0 and 1 took 31 and 29 cycles at most, expected 29 and 29
   mutant 109, flush_full:  tile 4: pair 9706ef85 of a round before flush 5 still missing after flush busy fell

With the drain allowance of the flush check set to 0 cycles, the unmutated
design still passed, so the 32 cycles are margin.

Results
-------

Both levels were then run again with
``signoff run -j 3 signoff/NAME.toml --only bench,mutants``, on the same
draw.

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - mutants_percent
     - control_mutants_percent
     - Survivors
     - Bench / mutants (s)
   * - tile
     - last sign-off
     - 100 (30 of 30)
     - 100 (20 of 20)
     - 0
     - 96 / 265
   * - tile
     - with the new checks
     - 100 (30 of 30)
     - 100 (20 of 20)
     - 0
     - 72 / 149
   * - top
     - K43
     - 93.33 (28 of 30)
     - 85 (17 of 20)
     - 5
     - 79 / 789
   * - top
     - with the new checks
     - 100 (30 of 30)
     - 100 (20 of 20)
     - 0
     - 62 / 743

The five are caught by ``model_cases`` (3, 93 and 101), ``reset_core``
(24) and ``flush_full`` (109). The new checks add 29 us of simulated time
to the bench, 14% more.

Not checked
-----------

The arbitration and snapshot checks in ``backpressure`` and ``registers``
answer no survivor. They were seen to fail on private copies of the RTL, a
collector whose round robin starts at the tile chosen last (``pair 17 came
from tile 5 after tile 5, expected tile 6``) and a snapshot that drops the
update it meets (``044 reads 000000a0, expected 000000a4``). A copy whose
snapshot takes the value after the update passed, because the capture
cycle is not visible at the ports. Gate-level simulation with the new
checks (``--only gatesim``) passed 24 of 24 items at each level. Coverage
and the other checks were not run on these changes.
