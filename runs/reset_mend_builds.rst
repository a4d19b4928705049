Builds for the reset and latency mends
======================================

Four faults of the top's RTL were mended at commit 797784e. Each one has a
bench check that fails on the RTL before the mend and passes after it. The
faults are a beat lost at an MBIST exit, stale acknowledges after
``hresetn``, core resets too short for the fabric to see, and SNAP_LATENCY
wrapping at 65,536 cycles. The top was then laid out again from synthesis.
Its sign-off run failed on two faults of the mended netlist, which were then
mended in turn. A second layout was lost with its machine, and the third,
from an empty build folder, failed only on port register skew, which the
threshold-voltage stage now mends; its sign-off run then ended in SIGNOFF
OPEN on the two ``tool:`` rows alone. This record gives what was run, what
it measured and what failed.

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
hold before its own detailed route. The machine stopped during that route,
and the build folder went with it.

Third layout
------------

A new machine, an empty build folder, and a checkout at 2716271, whose flow
inputs are those of 09d49af (the commits between them change records
alone). 14 threads throughout.

1. ``make tile-final tile-abstract``, 09:53 to 10:24 UTC.
2. The tile's sign-off run (``--record``, 3 threads), 10:26 to 10:57:
   SIGNOFF PASS, 27 passed. Setup +30.907 ps, hold +17.546 ps, 4.749 mW,
   as before.
3. ``make top-final``, 10:26 to 12:50. Every figure that the second layout
   reached came out the same: +3.025 ps after the tree's repair (1,007 hold
   buffers, tiles 9.4 to 12.7 ps after the top's mean), +24.011 ps after
   global route (503 hold buffers), no router violation, and the ECO's
   +9.08 / -16.24 ps with 79 slew and 191 hold buffers. After the ECO's
   route: setup +11.88 ps, hold +6.82 ps, no marker. The
   threshold-voltage stage swapped nothing.
4. The top's sign-off run (``--record``, 12 threads), 12:50 to 13:20.
5. ``make checks`` on that run, 13:40 to 14:46: every check passes.

Closing line of the top's sign-off run:

.. code-block:: text

   SIGNOFF FAIL decoder (not signed off): 26 passed; failed: clocks; open: placement, macros; not applicable: frozen, antenna, rebuilt, faults, record

The failure, in func and mbist (shift has a limit of 0.5 ns):

.. code-block:: text

   FAIL  clocks       27 of 33 items passed
           fail port_skew/func/SS/clk: 0.078102 ns (at most 0.0625), g_memory[5].u_ring/stall_cycles[8]$_SDFFE_PP0P_/CLK at 0.6275, mean 0.5494; 2 of 694 port registers over
           fail port_skew/func/TT/clk: 0.072591 ns (at most 0.0625), ... at 0.5002, mean 0.4276; 2 of 694 port registers over
           fail port_skew/func/FF/clk: 0.069752 ns (at most 0.0625), ... at 0.4293, mean 0.3596; 1 of 694 port registers over

``rtl``, ``crossings`` and ``levels``, which failed on the first layout,
pass. Placement and macros are open on the ``tool:`` rows alone: placement
3 of 4 items pass (open: ``legal``, the 8 tiles' padding) and macros 10 of
11 (open: ``overlap``, 19,404 overlaps).

Figures of that run: setup +11.882 ps at SS, hold +6.820 ps at FF in every
mode, clock slew 46.171 ps at TT,
clock skew 126.2 ps, IR drop 1.50% worst, 88.459 mW, cell area 7,377.9
um2 (51,625 placed cells, 48,516 from synthesis, 44,616 logic cells), wire
length 606,425 um, coverage 99.46% of lines and 99.45% of branches, mutants
30 of 30 and 20 of 20. The project's checks: xcheck, SLVT share (top
23.25%, tile 0.01%), scan shift through all 40 chains, flat timing (setup
+11.9 ps at SS, hold +6.8 ps at FF), IR maps (9.48 mV, 1.50%, at the top's
worst pin), MBIST netlist simulation (``0000000001``, and ``0010000011``
with the stuck cell in SRAM 5), floorplan check (53,166 checks, and the
bad copy fails) and clock pins (13.4 ps at TT).

Port skew
~~~~~~~~~

The register ``g_memory[5].u_ring/stall_cycles[8]`` is the first register
of scan chain 32. Sign-off times the path from ``scan_in[32]`` to its scan
input in func too, so it is a port register there. Its leaf,
``clkbuf_leaf_163_clk_regs``, hangs on ``clknet_4_10__leaf_clk_regs``,
whose driver the tree placed beside its own driver, 50 um from the nearest
of its 18 leaf buffers and 80 um from their centroid. That net reaches
leaf 163 with 243 ps of slew and 72 ps of wire delay at SS, and the
registers below ``clkbuf_4_10__f_clk_regs`` arrive up to 82 ps after the
mean.

The threshold-voltage stage's port session held port registers to the
limit, but it left out the first registers of the scan chains (a first
version had counted every scan flop, since that session leaves
``scan_en`` free). It read the same latencies as sign-off (mean 549.4 ps,
the register at 627.5 ps at SS, from its own extraction), so only the set
of registers was at fault. The stage now counts the first register of each
chain, found by following each ``scan_in`` port through buffers and
inverters to a scan input, and adds a second round that swaps the driver
above a swapped clock driver whose register is still outside the target
(commit e3729a7). Two trials on the way, each rerun of the stage on this
layout:

- The first version of that change swapped nothing: the database escapes
  brackets in names, so the bracketed chain heads never matched the
  timer's names. The change looks them up by the timer's names.
- The stage's extraction was given the platform's cut resistances, on the
  guess that it read that net faster than sign-off. An extraction of the
  ECO's database with and without them gave the same 1,835.7 ps at the
  register's clock pin, the figure of a session on sign-off's SPEF, so the
  guess was wrong, and the change was not kept.

The stage then swapped ``clkbuf_leaf_163_clk_regs`` and
``clkbuf_leaf_154_clk_regs`` to SLVT, and in the second round
``clkbuf_4_10__f_clk_regs``. One faster step of leaf 163 took 15.2 ps
off the register's arrival at SS, and of the buffer above it 8.1 ps more
(a session on sign-off's SPEF). The stage read the register at +53.50 ps
at SS and +60.56 ps at FF after the swaps, against 62.5; setup and hold
stayed at +11.88 and +6.82 ps. Only the threshold-voltage and final stages
ran again, on the ECO's database of this layout (15:00 to 15:15), with the
flow files of e3729a7.

An ECO that moved each tree buffer standing 40 um or more from every one
of its loads to their centroid was tried first and stopped 13 minutes
into its run, in its detailed route: its repair timed the moved buffers on the
extraction made before the move, so it saw the same slack as before, while
a session on sign-off's SPEF showed that the worst hold of paths launched
below the three moved buffers was +10.0 to +11.3 ps at FF, which an
earlier clock of 20 ps or more would have broken. It is not in the tree.

Sign-off of the mended stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's sign-off run again (``--record``, 14 threads), 15:15 to 15:50,
on the database of the threshold-voltage and final stages of e3729a7:

.. code-block:: text

   SIGNOFF OPEN decoder (not signed off): 27 passed; open: placement, macros; not applicable: frozen, antenna, rebuilt, faults, record

   PASS  clocks       33 of 33 items passed
   port_skew/func/SS/clk: 0.053502 ns (at most 0.0625), g_memory[5].u_ring/stall_cycles[8]$_SDFFE_PP0P_/CLK at 0.6023, mean 0.5488; 0 of 694 port registers over
   port_skew/func/TT/clk: 0.0569 ns (at most 0.0625), ... at 0.4841, mean 0.4272; 0 of 694 port registers over
   port_skew/func/FF/clk: 0.06056 ns (at most 0.0625), ... at 0.4199, mean 0.3594; 0 of 694 port registers over

Placement 3 of 4 items pass (open: ``legal``, the 8 tiles' padding) and
macros 10 of 11 (open: ``overlap``, 19,404 overlaps): the ``tool:`` rows,
tried again with signoff 1.6d, find the same tiles and overlaps and nothing
else.

Setup +11.882 ps at SS and hold +6.820 ps at FF in every mode, as before
the swaps; clock slew 46.171 ps at TT; clock skew 117.4 ps; IR drop 1.43%
on VDD and 1.50% on VSS; 88.471 mW; drc, lvs and routing pass.

The ``--release`` runs on the same results, 16:31 to 17:15: the tile's
ends in SIGNOFF PASS (28 passed); the top's in SIGNOFF FAIL on placement
and macros alone (28 passed; the open items fail under the release bars).

``make checks`` on this run (4 jobs), 15:50 to 16:12: every check passes.

- four-state reset check (``xcheck``) at both levels;
- SLVT share: top 23.26%, tile 0.01%;
- scan shift through all 40 chains (top chains 32 to 39 of 1,380, 1,370,
  1,384, 1,364, 1,376, 645, 651 and 646 flops);
- flat timing: setup +11.9 ps at SS, hold +6.8 ps at FF in func and mbist,
  +8.8 ps in shift;
- IR maps: at most 1.17% on VDD and 1.28% on VSS at a tile's cells;
- MBIST netlist simulation: ``0000000001`` with good SRAMs, ``0010000011``
  with the stuck cell in SRAM 5;
- floorplan check: 53,166 checks, 0 failed, and the bad copy fails;
- tile clock pins: 13.4 ps at TT; tiles' registers -29.8 ps (``u_tile6``)
  to +19.7 ps (``u_tile3``) from the top's mean at SS, SRAMs 19.8 to
  39.6 ps before their registers.

``make views`` then wrote the 25 views with their MANIFEST.
