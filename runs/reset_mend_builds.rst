Builds for the reset and latency mends
======================================

Four faults of the top's RTL were mended at commit 797784e. Each one has a
bench check that fails on the RTL before the mend and passes after it. The
faults are a beat lost at an MBIST exit, stale acknowledges after
``hresetn``, core resets too short for the fabric to see, and SNAP_LATENCY
wrapping at 65,536 cycles. The top was then laid out again from synthesis.
Its sign-off run failed on two faults of the mended netlist, which were then
mended in turn, and the top is being laid out once more. This record gives
what was run, what it measured and what failed.

First layout
------------

The build folder started empty on a new machine.

1. ``make tile-final tile-abstract`` at 492fef4, 14 threads, 02:29 to 03:07
   UTC. The tile's sources are the same at every commit of this record
   (the tile's RTL last changed at f762cc5).
2. ``make top-final`` at 34acef2, whose top RTL is 797784e's, 14 threads,
   03:07 to 06:31. The function checks, CI and the tile's sign-off runs ran
   beside it, so this time is not the flow's own.
3. The tile's sign-off run (``--record``, 2 threads), 03:07 to about 04:20:
   SIGNOFF PASS. Its ``--release`` run (04:21 to 05:19): SIGNOFF PASS, 28
   passed. Setup +30.907 ps at SS, hold +17.546 ps at FF, 4.749 mW, IR drop
   0.27% on VDD and 0.24% on VSS, as in the release 1.0 build.
4. The top's sign-off run (``--record``), 06:31 to 07:10.

The flow's own figures on the way:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Hold (ps)
     - Note
   * - clock tree, after repair
     - +10.241
     - -20.5 left at scan inputs
     - 892 hold buffers; every tile within 9.6 to 11.4 ps of the top's mean
   * - global route, after repair
     - +11.740
     - -
     - 23 hold buffers
   * - detailed route, extracted
     - -5.46
     - -9.11
     -
   * - timing ECO
     - +5.00
     - -3.88
     - 24 clock nets split, 93 slew and 265 hold buffers
   * - threshold-voltage stage
     - +5.00
     - +3.14
     - 2 swaps

Closing line of the top's sign-off run:

.. code-block:: text

   SIGNOFF FAIL decoder (not signed off): 24 passed; failed: rtl, crossings, levels; open: placement, macros; not applicable: frozen, antenna, rebuilt, faults, record

The failures:

.. code-block:: text

   FAIL  rtl          5 of 6 items passed, 922 s
           fail registers: 1 of 8878 registers' next states differ from the RTL: u_readout_if.ready_q
           note: 2 registers of the final netlist have no partner: u_readout_if._2215_, u_readout_if._2216_
   FAIL  crossings    10 of 13 items passed, 134 s
           fail reset/rst_n: rst_n to u_reset_sync.stage[0]: stage 1 of 2 (u_reset_sync.stage[0]) must feed one flip-flop of its own clock and nothing else, and feeds u_reset_sync.hold_count[0], ...
           fail synchroniser/u_ahb_regs.apply_req: ... logic between stage 1 (u_cfg_shadow.u_apply_sync.first) and u_cfg_shadow.u_apply_sync.q takes core_rst_n ...
           fail synchroniser/u_jtag_tap.mbist_run_tck: ... takes core_rst_n ...
   FAIL  levels       0 of 1 items passed, 0 s
           fail decoder_tile: build/signoff/decoder_tile/report.json says PASS, but changed since: rtl/reset_sync.sv

- ``rtl``: Yosys recoded the readout interface's hold state into two
  registers that have no partner in the RTL, and ``ready_q`` reads it. The
  tile had met the same fault at its first sign-off and keeps the RTL's
  encoding through a synthesis hook. The same hook on every state of the
  top (commit 0c5905e) passed ``rtl`` on a synthesized netlist but failed
  ``crossings``: the apply and snapshot acknowledges, recoded until then,
  became decodes of two state bits ahead of the fabric's synchronizers,
  which can glitch. The hook now keeps the hold state's encoding alone
  (commit 09d49af), and on a synthesized netlist ``rtl`` then passes, as
  do the reset and synchronizer items of ``crossings``. The one item that
  failed there, unlisted crossings in shift mode, reads a netlist without
  scan chains, in which shift mode is searched.
- ``crossings``: the hold count that stretched the core reset read the
  reset synchronizer's first stage. The command then found no synchronizer
  chain, and it also rejected the two synchronizers whose synchronous clear
  comes from the core reset. A first stage fed back from the second stage
  or from itself failed the same item on a synthesized netlist. The reset
  synchronizer is now one chain of 16 stages, whose last stage is still the
  crossing's source (commit 01558b4).
- ``levels``: ``rtl/reset_sync.sv`` was edited in the checkout while the
  run went on, after the tile's report had been written. It is no fault of
  the design. The next layout runs in a checkout of its own.

The two open items are the ``tool:`` rows, now keyed to the items they
name. Every other item of both checks passes: placement 3 of 4 (open:
``legal``, the 8 tiles' padding) and macros 10 of 11 (open: ``overlap``,
19,420 overlaps).

Figures of the checks that passed, at the first layout:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, worst mode at SS
     - +5.002 ps
   * - hold slack, worst mode at FF
     - +3.141 ps
   * - worst clock slew at TT
     - 45.654 ps
   * - port skew
     - 32.3 ps
   * - IR drop
     - 1.43% on VDD, 1.50% on VSS
   * - power, heaviest burst workload
     - 88.443 mW
   * - cell area
     - 7,332.2 um2 (51,087 placed cells, 47,803 from synthesis)
   * - wire length
     - 618,497 um
   * - coverage
     - 99.20% of lines, 99.28% of branches
   * - mutants
     - 30 of 30, 20 of 20

The project's own checks were not run on this layout, apart from the
floorplan check, which passed and failed on its bad copy as it should.

Bench checks of the mends
-------------------------

Each check was seen to fail on the RTL before the mend, with the message
given, and to pass after it:

.. list-table::
   :header-rows: 1

   * - Run
     - Check
     - Before the mend
   * - ``jtag_mbist``
     - MBIST exit with beats waiting
     - ``MBIST exit: ro_ready low for 1 cycles after it first rose``; a
       pair missing; SNAP_ROUNDS 6 against 8
   * - ``reset_fabric_tap``
     - ``hresetn`` 0 to 4 cycles after an apply or snapshot command
     - STATUS ``00000001`` in the first cycle; CAL0 write ERROR; snapshot
       command ERROR and SNAP_PAIRS 0
   * - ``reset_core``
     - pulses of 0.3, 1.25 and 2.5 ns
     - ``STATUS never showed the core in reset``; SNAP_ROUNDS 8 against 0
   * - ``latency``
     - ``pr_ready`` low for 70,000 cycles
     - SNAP_LATENCY ``0000120b`` against ``0000ffff``

The apply made in the first or second cycle after ``hresetn`` was added
later (commit 0ce34c0). It was seen to fail on three broken copies of the
fabric's request logic. A copy in which such a request rises at once,
without waiting for the stale acknowledge to fall, passes it. At the
bench's clocks the core's acknowledge has always fallen by the first
``hclk`` edge after the reset, so no run at these clocks can show the wait.

With the RTL of 797784e and these checks, sign-off's function checks passed
(``--only lock,design,bench,coverage,mutants``, 34acef2): mutants 30 of 30
and 20 of 20, coverage 99.20% and 99.28%. CI passed on 34acef2 (rc 0, 10
steps, 1,384 s on a loaded machine).

Second layout
-------------

``make top-final`` at 09d49af in a checkout and build folder of its own,
with the tile's build copied from the first layout (the flow's content
hashes left every tile stage in place), 14 threads, from 07:22 UTC. Beside
it at the same commit:

- the tile's sign-off run (``--record``, 2 threads): SIGNOFF PASS, every
  figure as in the first layout;
- the top's function checks (``--only lock,design,bench,coverage,mutants``,
  2 threads): PASS, mutants 30 of 30 and 20 of 20, coverage 99.46% of
  lines and 99.45% of branches.

The clock tree stage ends at +3.025 ps of setup after repair (the output
``ro_ready`` started at -44.0 ps), with 1,007 hold buffers, and every tile
within 9.4 to 12.7 ps of the top's mean.

Global routing repairs setup to +24.011 ps (503 hold buffers). Detailed
routing ended at 08:48 with no violation. On the extracted route the
timing ECO read +9.08 ps of setup and -16.24 ps of hold. It split no clock
net and added 79 slew buffers and 191 hold buffers, which gave +10.03 ps of
hold before its own detailed route. That route was still running when
this record was written. The threshold-voltage stage, the final stage,
the top's sign-off run and the project's checks are still to come on this
layout.
