Decoder specification
=====================

The decoder matches syndrome defects for four distance-7 surface-code
patches. It takes soft readout as a 64-bit valid/ready stream, forms defects
and time-like edge weights, buffers 64 rounds per tile in one SRAM each, and
matches the defects of each stabilizer type of each patch in one of eight
identical tiles. Matched pairs leave on a 32-bit valid/ready stream to the
Pauli-frame unit. Configuration registers are written over AHB-Lite, and an
MBIST controller with a collar per SRAM is run through a JTAG TAP.

The design is implemented in two levels. The tile ``decoder_tile`` is hardened
once and placed eight times in the top ``decoder``, which also holds the
eight SRAMs.

This document is the reference for verification. Ports and registers are
tabulated in the interface specification, which also gives the outcome
wherever two requests meet on one address or resource.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Contents
   * - core
     - ``clk``
     - 1.25 ns
     - readout, weight unit, rings, SRAMs, tiles, pair collection, MBIST
   * - fabric
     - ``hclk``
     - 5 ns
     - AHB-Lite slave and configuration registers
   * - test
     - ``tck``
     - 40 ns
     - TAP and its data registers

The three clocks are asynchronous to each other.

``rst_n`` resets the core. It is asserted asynchronously and released
synchronously by a 16-stage reset synchronizer on the 16th rising edge of
``clk`` after ``rst_n`` rises. Every core reset therefore lasts more than
three ``hclk`` periods, which the fabric's synchronizer needs to see a short
pulse of ``rst_n``. The synchronized reset is
registered once more and sent to every tile as a synchronous ``rst_n``. All
functional flops have a synchronous reset or none, because no ASAP7 scan flop
has an asynchronous reset. ``ro_ready`` and ``pr_valid`` are gated by the
asynchronously asserted reset, so they are low from the moment ``rst_n``
falls.

``hresetn`` resets the fabric domain. It is released on an ``hclk`` edge by
the AHB system and is an ordinary input timed with the AHB-Lite budget, with
no synchronizer, so the slave leaves reset on the same edge as the master.

``trst_n`` resets the TAP asynchronously. The TAP is outside scan.

A reset of one domain alone has these effects:

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_n``
     - Readout state, weight pipeline, write bus, rings, tiles, pair collection,
       shadow registers and core status are reset. The core sets its
       apply-needed flag. A pending apply completes, after the release if the
       fabric had not seen its acknowledge, and is then the apply that the
       reset needs. A pending snapshot completes, and the SNAP registers then
       read the status as reset, except that MBIST active can read 1 while
       run is 1. Every patch drops its beats until its round number changes.
       ``ro_ready`` stays low until an apply is acknowledged.
       Fabric registers keep their values.
   * - ``hresetn``
     - The apply and snapshot requests clear at once. The weight and control
       registers clear two ``hclk`` cycles later, before the first transfer
       after release can reach them. The core cancels a copy that
       was waiting when it sees the synchronized request fall. The core keeps
       its shadow registers and goes on decoding.
   * - ``trst_n``
     - The TAP returns to Test-Logic-Reset with IDCODE selected.
       Test-Logic-Reset, by ``trst_n`` or by ``tms``, clears the run bit, so
       MBIST is left as when run = 0 is written, after a running test has
       ended. Done and the fail flags read 0 after a core reset and are kept
       from the end of a test until the next run or core reset.

Modes are ``func``, ``shift`` and ``mbist``. In ``shift``, ``scan_en`` and
``test_mode`` are 1 and ``clk`` and ``hclk`` run at 10 ns from the tester. In
``mbist`` the collars select the BIST port and ``clk`` runs at 1.25 ns. No
clock mux exists.

Readout interface
-----------------

A beat is accepted on a rising edge of ``clk`` with ``ro_valid`` and
``ro_ready`` high. It carries eight signed 8-bit log-likelihood ratios
(LLR), lane ``i`` in ``ro_data[8i+7:8i]``, with ``ro_patch`` and
``ro_round`` as sideband. ``ro_ready`` is registered and does not depend on
the current beat.

A round of one patch is six beats in order. Beat ``k`` carries ancillas
``8k`` to ``8k+7`` of type X for ``k < 3`` and ancillas ``8(k-3)`` to
``8(k-3)+7`` of type Z otherwise. Patches of one round may arrive in any
order and may interleave.

Each patch keeps its last round number, a beat count and a state.

.. list-table::
   :header-rows: 1

   * - State
     - Meaning
   * - ``drop``
     - after a core reset or an MBIST exit. Beats are dropped. The first beat
       records its round number. A beat with another round number moves the
       patch to ``prime`` and is handled there.
   * - ``prime``
     - the round's beats only set the previous hard decisions. The next
       change of round number moves the patch to ``run``.
   * - ``run``
     - normal operation.

A change of round number is a beat whose ``ro_round`` differs from the
patch's last round number. At a change, in ``prime`` or ``run``, the beat
count restarts at 0 and two errors are checked:

* the beat count was not 6, so the last round was incomplete. The
  incomplete-round counter increments. The hard decisions of its beats are
  kept. A round is stored per tile: the X tile's entry becomes valid when
  beats 0 to 2 have been accepted and the Z tile's when beats 3 to 5 have, so
  a tile whose three beats did not all arrive keeps its entry invalid.
* in ``run`` only, the new round number is not the last one plus 1 (modulo
  256). The sequence counter increments. The new round is stored and decoded
  like any other.

A beat whose round number does not change and whose count is already 6 is
an extra beat. It is dropped and counts as an incomplete round.

The first change of round number out of ``drop`` counts no error.

Weight unit
-----------

The weight unit has two pipeline stages and eight lanes. For the ancilla
``a`` of type ``t`` of patch ``p`` in lane ``i``:

* The hard decision is the sign bit ``L[7]``.
* The defect is the hard decision XOR the previous hard decision of that
  ancilla. The previous decision is then replaced. Previous decisions reset
  to 0.
* The magnitude ``m`` is ``|L|``, with -128 taken as 127.
* The soft weight is ``SOFT[m[6:3]]``.
* The calibrated weight ``c`` is the fabric register of that ancilla, as last
  copied into the core shadow.
* The time-like weight is the box-plus combination
  ``max(0, min(s, c) - CORR[min(|s - c| >> 3, 7)])``.

.. list-table:: Soft-weight table ``SOFT``, indexed by ``m[6:3]``
   :header-rows: 1

   * - Index
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
     - 15
   * - Weight
     - 1
     - 6
     - 13
     - 21
     - 29
     - 37
     - 45
     - 53
     - 61
     - 69
     - 77
     - 85
     - 93
     - 101
     - 109
     - 117

The weight is in units of 1/8 nat. The table follows ``|L|`` with a small
floor at low magnitude, where readout is least reliable.

.. list-table:: Box-plus correction ``CORR``, indexed by ``min(|s - c| >> 3, 7)``
   :header-rows: 1

   * - Index
     - 0
     - 1
     - 2
     - 3
     - 4 to 7
   * - Correction
     - 4
     - 2
     - 1
     - 0
     - 0

``CORR[j]`` is ``8 ln(1 + exp(-(j + 0.5)))`` rounded, the correction term of
the min-sum approximation of box-plus.

Write bus and rings
-------------------

Each accepted beat of a stored round becomes one word on the write bus: 64
weight bits, the beat's 8 defect bits, the word index (beat mod 3), the round
number, and one write enable for the ring of tile ``2p + t``. The bus runs
east along the spine. It passes two register slices, one for every two tile
columns, so a word reaches every ring controller at most three cycles after
it leaves the weight unit.

Each ring controller addresses its SRAM with its own write pointer and read
pointer of 6 bits (an entry of 4 words at ``{entry, word}``), so a round
number never selects an address. An entry becomes valid when its word 3 is
written, and the write pointer then advances. An incomplete round leaves its
entry invalid, and the next round overwrites it.

.. list-table:: SRAM entry
   :header-rows: 1

   * - Word
     - Bits
     - Contents
   * - 0, 1, 2
     - ``[8i+7:8i]``
     - time-like weight of ancilla ``8w + i``
   * - 3
     - ``[23:0]``
     - defects of ancillas 0 to 23
   * - 3
     - ``[31:24]``
     - round number
   * - 3
     - ``[39:32]``
     - spatial weight of this tile, from the shadow at the time of writing
   * - 3
     - ``[63:40]``
     - write time, the low 24 bits of the core cycle counter when the
       round's last beat for this tile was accepted

The ring controller writes words 0 to 2 as they arrive, builds word 3 from
the defects, and writes it in the next cycle. A write has priority over a
read in the same cycle. When the tile can take a round (see Tile) and the
ring holds a valid entry, the controller reads its four words and sends them
to the tile on ``wl_*`` through the collar, ``wl_last`` with word 3.

``ro_ready`` is low in the cycle after any ring has fewer than 2 free
entries, counting the entry being filled as used. It is also low while the
core is in reset, while ``enable`` in the shadow is 0, while an apply or an
MBIST entry holds the input, and until the first apply after a core reset is
acknowledged. It is also low for one cycle when a patch changes round right
after beat 2, which gives the X tile's ring the cycle it needs to write word
3. While an apply waits for the last beat of the only patch still inside a
round, ``ro_ready`` is high one cycle in three.

Weight-path latency for a tile is counted from the acceptance of the round's
last beat for that tile (beat 2 for X, beat 5 for Z) to the tile's
acceptance of ``wl_last``. The core keeps the largest latency since reset,
saturating at 65,535 cycles. A ring that holds entries but loads none for
65,535 cycles saturates the latency of the entry it loads next, because
within 64 entries only such a stall lets a write time wrap.

.. list-table:: Weight-path latency without contention
   :header-rows: 1

   * - Step
     - Cycles
   * - readout register, two weight-unit stages
     - 3
   * - write bus with two slices
     - 3
   * - last weight word, then word 3 built by the ring controller
     - 2
   * - ring controller issues the read
     - 1
   * - four reads and SRAM latency
     - 5
   * - collar read register and tile load register
     - 2
   * - total, against the limit of 20
     - 16

The table is the plan. The implementation needs 11 cycles to tiles 0 to 3
and 12 to tiles 4 to 7, because the write bus reaches each half of the spine
through one slice. The testbench's latency run measures 12.

Flush
-----

Flush retires every round accepted before it. Software sets ``flush`` in
CTRL and applies. At the copy, each ring controller records its write
pointer as the flush point. When every entry before the flush point has been
loaded and the tile is idle, the controller raises ``cfg_flush``. The tile
then runs rounds with no load, each pairing its oldest round, until its
window is empty. The controller lowers ``cfg_flush`` once ``st_busy`` is low
at least 4 cycles after raising it. Entries written after the flush point
stay in the ring and are loaded after the flush. The fabric clears ``flush``
in CTRL when the apply that carried it is acknowledged. Flush busy in the
core status is high from the copy until every ring has completed. A flush
applied while one is busy moves each ring's flush point to its write
pointer, and flush busy stays high until every ring has retired all entries
before its latest point.

Tile
----

Lattice
~~~~~~~

A tile matches one stabilizer type of one patch. Its 24 ancillas are the
checks of a rotated distance-7 code. For type X, data qubits are at
``(i, j)``, with ``i`` and ``j`` from 0 to 6, and check ``(a, b)`` covers the
data qubits ``(a, b)``, ``(a, b+1)``, ``(a+1, b)`` and ``(a+1, b+1)`` that
exist. The X checks are the faces with ``a + b`` even for ``a, b`` from 0 to
5, and the weight-2 faces ``(-1, b)`` for b = 1, 3, 5 and ``(6, b)`` for
b = 0, 2, 4. Ancilla ``n`` is row ``r = n div 3`` (``r = a + 1``) and column
``k = n mod 3``, with ``b = 2k + 1`` in even rows and ``b = 2k`` in odd rows.
The Z checks use the same numbering on the transposed lattice, so both types
give the same graph and one tile serves both.

Two ancillas share a spatial edge when they share a data qubit. These are the
diagonal neighbours ``(r ± 1, b ± 1)`` that exist, up to four. A data qubit in
column 0 or 6 belongs to one check only, which gives that check a boundary
edge. Parallel boundary edges of one check are merged, so ancillas 2, 8, 14
and 20 (even rows, k = 2, east side) and 3, 9, 15 and 21 (odd rows, k = 0,
west side) each own one boundary edge. The 24 ancillas have 35 spatial
edges.

.. list-table:: Neighbour directions
   :header-rows: 1

   * - Code
     - Direction
   * - 0
     - self
   * - 1
     - up-left, ``(r-1, b-1)``
   * - 2
     - up-right, ``(r-1, b+1)``
   * - 3
     - down-left, ``(r+1, b-1)``
   * - 4
     - down-right, ``(r+1, b+1)``
   * - 5
     - time-back, same ancilla in the slot holding the previous round
   * - 6
     - time-forward, same ancilla in the slot holding the next round

Window
~~~~~~

The tile holds ``WINDOW_DEPTH`` (D) slots of 24 nodes. Node ``n = 24s + a``
is ancilla ``a`` in slot ``s``, so a node index is 7 bits. Slots are used
in cyclic order. The tile keeps the oldest slot and the number of occupied
slots. A new round goes into slot ``(oldest + occupied) mod D``.

Edge ownership:

* A spatial edge is owned by its endpoint in the lower row. Its weight is
  the spatial weight of the slot.
* A boundary edge is owned by its ancilla. Its weight is the spatial weight
  of the slot.
* The time-like edge from slot ``s`` to slot ``(s+1) mod D`` is owned by the
  node in slot ``s``. Its weight is that node's time-like weight, loaded with
  the round in slot ``s``. The weights stored with round ``t`` belong to the
  edges between rounds ``t`` and ``t+1``.
* The time-like edge from slot ``s`` is live only when slots ``s`` and
  ``(s+1) mod D`` are occupied and ``(s+1) mod D`` is not the oldest slot.
  The edge from the newest slot to the oldest is open: no growth, root or
  parity crosses it.

Each owned edge has an 8-bit growth. An edge is full when it is live (spatial
and boundary edges of an occupied slot are always live) and its growth is at
least its weight.

Round
~~~~~

A round of the tile has up to three phases.

1. Load. The tile accepts four words on ``wl_*`` into the new slot. The
   slot's nodes take their time-like weights from words 0 to 2 and their
   defects, the round number and the slot's spatial weight from word 3. The
   growth of every edge owned by the slot is cleared. ``wl_ready`` is high
   only in the idle state and during the load, and is low from the second
   rising edge of ``clk`` at which ``cfg_flush`` is high.
2. Grow, described below, over all occupied slots.
3. Pair. If the window now holds D rounds, or during a flush, the defects of
   the oldest slot are paired and the slot is freed.

During a flush, a round starts with no load. The tile starts a flush round
when it is idle, ``cfg_flush`` is high and at least one slot is occupied.

``st_busy`` is high from the first accepted load word (or the start of a
flush round) to the end of the pair phase, and also while ``cfg_flush`` is
high and a slot is occupied. A round's cycle count is its ``st_busy`` time
when it began with a load.

Grow phase
~~~~~~~~~~

Each node holds its defect ``D``, root ``R`` (a node index), parent
direction ``P``, subtree parity ``Q``, subtree boundary flag ``B`` and
cluster-odd flag ``O``. A node's boundary contact ``bnd`` is 1 when its
boundary edge is full. A neighbour across a full edge is linked.

In cycle 0 of the grow phase every node of an occupied slot restarts: R = n,
P = self, Q = D, B = bnd, O = D and not bnd. Nodes of free slots keep R = n,
P = self and Q = B = O = 0, and have no live edges. Edge growth is kept, so
clusters re-form within their diameter and no stale root survives in a
reused slot.

In each later cycle, every node updates from the values of the cycle before:

* ``R' = min(R, R of every linked neighbour)``. If ``R'`` is less than R,
  ``P'`` is the direction of the linked neighbour with root ``R'`` and the
  lowest direction code. Otherwise R and P are kept.
* ``Q' = D xor`` the Q of every linked neighbour whose P points at this node.
* ``B' = bnd or`` the B of every linked neighbour whose P points at this node.
* ``O' = Q and not B`` if P is self, otherwise the O of the neighbour that P
  points at.

The state at the end of cycle ``c`` is computed from the state and the full
edges at the end of cycle ``c-1``. Cycle ``c`` is quiet when no node's R, P,
Q, B or O changed in it. Cycle 0 is never quiet. A quiet cycle in which no
edge grew is a fixed point, because the update depends only on the state and
the full edges.

Growth is allowed only after a fixed point. The controller sees the state of
cycle ``c`` in cycle ``c+1`` and decides:

* Cycle ``c+2`` grows if cycle ``c`` was quiet, some node had O = 1 at the
  end of cycle ``c``, and neither cycle ``c`` nor cycle ``c+1`` grows.
* The grow phase ends after cycle ``c+1`` as settled if cycle ``c`` was
  quiet, no node had O = 1 at the end of cycle ``c``, and cycle ``c`` did not
  grow.
* The grow phase ends after cycle 191 as overrun if it has not ended before.
  A phase that settles after cycle 191 has not overrun.

In a growing cycle ``c``, each owned edge that is live and not full at the
end of cycle ``c-1`` adds ``GROW_STEP`` times the number of its endpoints
with O = 1 at the end of cycle ``c-1`` to its growth, saturating at 255. A
boundary edge counts only its ancilla. ``GROW_STEP`` is 8. The merge update
of a growing cycle is made as in any other, from the edges before the growth.

An overrun round raises ``st_overrun`` for one cycle, and its pairs carry
the overrun flag.

Pair phase
~~~~~~~~~~

The ancillas of the oldest slot ``L`` are taken in order 0 to 23. For each
node ``n`` with D = 1, the partner is the lowest-indexed node ``m`` other
than ``n`` with D = 1 and the same root, in any slot. If one exists, the pair
``(n, m)`` is sent and both defects are cleared. Otherwise ``n`` is paired
with the boundary and its defect is cleared. Defects cleared in other slots
stay cleared for the rest of their rounds. Each defect takes 2 cycles, and
the phase stalls while the tile's pair FIFO is full. The slot is then freed
and its defects cleared.

The pair FIFO holds 24 entries and drains onto ``pr_*`` at one pair a cycle.

.. list-table:: Pair word
   :header-rows: 1

   * - Bits
     - Field
   * - ``[31:29]``
     - tile, ``2p + t`` (``cfg_tile_id``)
   * - ``[28:23]``
     - round of defect A, the low 6 bits of the round number in slot L
   * - ``[22:18]``
     - ancilla of defect A
   * - ``[17:12]``
     - round of defect B (that of A for the boundary)
   * - ``[11:7]``
     - ancilla of defect B, 31 for the boundary
   * - ``[6]``
     - 0
   * - ``[5]``
     - 0
   * - ``[4]``
     - 0
   * - ``[3]``
     - B is in another slot
   * - ``[2]``
     - paired during a flush
   * - ``[1]``
     - the round's grow phase overran
   * - ``[0]``
     - boundary

Pair collection
---------------

``pair_collect`` takes pairs from the eight tiles into a 16-entry FIFO that
drives ``pr_*``. Each tile's pairs pass a two-entry register slice beside
the tile and one more for each column between the tile and the collector.
The collector chooses the next tile a cycle ahead, so every ready and the
data select come from registers. A choice is kept while the FIFO is full.
A round-robin arbiter grants one tile a cycle, starting after the last tile
granted, so each tile with a pair waiting is granted at least once in eight
cycles. The order of pairs from one tile is kept, and the order between
tiles follows from the arbitration, as the interface specification gives
under Pair stream.

Registers and crossings
-----------------------

The fabric domain holds the register map of the interface specification:
eight spatial weights, 192 calibrated weights (index ``24(2p + t) + a``),
control (``enable``, ``flush``), commands (apply, snapshot) and status.

Software writes weights and control and then writes the apply command. The
request crosses to the core through a synchronizer. When the core sees it,
it holds ``ro_ready`` low at the next cycle in which no patch is inside a
round, waits until the weight pipeline and write bus are empty, copies every
weight and control bit into its shadow registers in one cycle, and raises its
acknowledge. The fabric then lowers the request, the core lowers the
acknowledge, and the apply is complete. The weight and control registers are
stable from the request until the acknowledge returns, because writes to them
get an ERROR response while an apply is pending.

The core holds an apply-needed flag, set by core reset and cleared by a copy.
Its synchronized level makes the fabric start an apply whenever it is high
and no apply is pending, so a core reset of any width is followed by an
apply.

Core status (counters, largest round time per tile, largest weight-path
latency, flush busy) is read through a snapshot. The snapshot command
crosses to the core, which copies its status into snapshot registers and
acknowledges in the same 4-phase way. The fabric reads the snapshot
registers as qualified data once the acknowledge is seen.

.. list-table:: Crossings
   :header-rows: 1

   * - Crossing
     - Scheme
   * - weight and control registers to the core shadow
     - qualified by the synchronized apply request
   * - apply request and acknowledge, snapshot request and acknowledge,
       apply-needed, core in reset
     - two-stage synchronizer
   * - core snapshot to fabric
     - qualified by the synchronized snapshot acknowledge
   * - TAP MBIST run to core, MBIST done to TAP
     - two-stage synchronizer
   * - MBIST fail flags to TAP
     - qualified by the synchronized done
   * - ``rst_n``
     - reset synchronizer

MBIST
-----

``mbist_ctrl`` runs March C- on all eight SRAMs in parallel at the core
clock: ``up(w0)``, ``up(r0, w1)``, ``up(r1, w0)``, ``down(r0, w1)``,
``down(r1, w0)``, ``up(r0)``, once with a solid background (all zeros) and
once with a checkerboard (``0x5555...5555`` at even addresses and its
complement at odd ones). "0" is the background and "1" its complement. Each
collar compares its read data with the expected word locally and keeps a
sticky fail flag. Only a command, an address, a background, a data sense and
a fail bit cross the spine.

The TAP (IEEE 1149.1, 4-bit instruction register) has:

.. list-table::
   :header-rows: 1

   * - Instruction
     - Code
     - Data register
   * - IDCODE
     - ``0001``
     - 32 bits, ``0x0DEC0A57``
   * - MBIST_CTRL
     - ``1000``
     - 1 bit: run. Capture-DR loads the run bit.
   * - MBIST_STATUS
     - ``1001``
     - 10 bits: ``[0]`` done, ``[1]`` any fail, ``[9:2]`` fail of SRAM 0 to 7
   * - BYPASS
     - ``1111`` and every unused code
     - 1 bit

Capture-IR loads ``0001``. ``tdo`` is 0 outside Shift-IR and Shift-DR.

Writing run = 1 enters MBIST. ``ro_ready`` falls, and the collars switch to
the BIST port only when the weight pipeline, write bus, ring controllers and
tile loads are idle. The test then runs once, and done rises. A test, once
started, runs to its end, and only a core reset aborts it. MBIST is entered
again after the reset while run is 1. Writing run = 0 leaves MBIST once the
test has ended. The collars switch back, and the tiles, rings, readout state
and previous hard decisions are reset as by a core reset. The shadow
registers and core status are kept, so no apply is needed.

Scan
----

Each tile has four scan chains on ``scan_in[3:0]`` and ``scan_out[3:0]``.
The top brings them to its ports as chains ``4t + c``. The top's own flops
form five ``clk`` chains (``[36:32]``) and three ``hclk`` chains
(``[39:37]``). The TAP and the reset synchronizers are outside scan, and no
chain ends on a synchronizer's first stage. ``test_mode`` bypasses the reset
synchronizer, so the core reset is controlled from ``rst_n`` in test. The
clock gates are enabled while ``scan_en`` is high.

Burst workload
--------------

The burst workload is the run whose activity sets the decoder's power and
the IR drop. All eight tiles receive the same rounds. The spatial weight
is 255 and the calibrated weights keep their reset value of 255.
After the two lead-in rounds of every patch, 150 rounds follow with
``ro_valid`` held high, in periods of three:

.. list-table::
   :header-rows: 1

   * - Round of the period
     - Defects
     - LLR magnitude
     - Time-like weight
   * - first
     - every ancilla but 0, 5, 10 and 19 (20 defects)
     - 127
     - 117
   * - second and third
     - none
     - 4
     - 1

The period is the window depth, so every defect round finds the other two
slots loaded by quiet rounds, whose edges have not grown. The time-like
edges into the new slot and between the two older ones weigh 1, so at the
first step each defect joins its two time neighbours and all three slots
grow. The 20 defect ancillas form two clusters of odd size (19, and
ancilla 2 alone), so a cluster stays odd when its parts merge. Every defect
node but those of ancillas 11 and 18 keeps a spatial edge to a quiet
ancilla or a boundary edge, which fills from one side only, after 32 steps
at the weight of 255. The clusters therefore grow until their boundary
edges fill, at step 32. The
two quiet rounds find every edge of the window full or inside an even
cluster and grow nothing.

A node grows in a growing cycle when its O flag is 1 and at least one live
edge at the node (its own, a neighbour's or its boundary edge) is not full,
so that this edge takes the node's step. In the steady state, as the
reference model gives it, each tile grows in every period as follows.

.. list-table::
   :header-rows: 1

   * - Round
     - Growing nodes at each step
     - Growing node-cycles
     - Busy cycles
   * - defect round
     - 20, 40, then 60 for 14 steps, 58, 56, then 54 for 14 steps
     - 1,770
     - 137 (4 load, 132 grow, 1 pair)
   * - first quiet round
     - none
     - 0
     - 16
   * - second quiet round
     - none
     - 0
     - 36 (pairs the defect round's 20 defects in 10 words)

The share of growing node-cycles is bounded well below 100% by the
algorithm:

* At most one grow-phase cycle in three grows, because a growing cycle needs
  a quiet cycle two cycles before it and no growth in the two cycles
  between. Each merge must settle before the next step, so the 32 steps of
  a defect round take 132 grow cycles.
* A spatial or boundary edge of weight 255 is full after 32 steps of one
  growing end and 16 of two, and a cluster stops when it touches the
  boundary. A node can thus grow for at most 32 steps on the growth its
  edges hold. Growth is cleared only when a slot is loaded, so after a
  defect round has used the edges of all three slots, two quiet rounds
  load fresh slots before the next defect round can grow again.
* Ancillas 0, 5, 10 and 19 carry no defect, so 12 of the 72 nodes never
  grow, and the nodes of ancillas 11 and 18 have every edge full after
  step 16.
* The load, the pair phase (1 cycle and 2 for each pair word) and the idle
  cycles between rounds grow nothing.

With all 72 nodes growing for all 32 steps a period would hold 2,304
growing node-cycles, 16.9% of its 189 busy cycles. The workload reaches
1,770, which is 13.0% of the busy cycles of a period and 12.85% over the
tile's whole run in the model. Giving every ancilla a defect in every round
reaches 4.3%, because then only the newest slot grows, and only until its
time-like edges fill after 15 steps and join it to the older slots' even
clusters.

``growing_node_pct`` is taken over a window that runs from the first cycle
in which any tile's ``st_busy`` is high to the last cycle in which a tile is
busy with a round that began with a load. The final flush lies after it.
The testbench asserts a floor of 10.77%, derived as follows. Each tile
grows 87,338 node-cycles in its 150 rounds (698,704 for the eight tiles)
and is busy for 9,442 cycles in them, and the bench checks each tile's
count against the model. A round's last beat reaches its tile within 16
cycles (weight-path table), and beats are taken one a cycle while the ring
has room. A tile with an entry waiting is idle for at most 12 cycles
between rounds: the ring read of 8 cycles in the weight-path table and up
to 4 cycles in which the ring's own writes take the SRAM first. The window
may open 5 cycles earlier than these bounds assume, because the weight
path to tiles 0 to 3 is 11 cycles. A schedule of every round at these
bounds ends within 11,256 cycles of the window's start, which gives
698,704 / (576 × 11,256) = 10.77%. The pair FIFO never fills in this
workload, so no round is longer than its busy cycles above.

The figure is measured only in the testbench's own build on the RTL. The
probe reads the tiles' node state by hierarchical names, which a tile
netlist does not have and which the sign-off command does not allow in its
bench, so it is compiled only when ``BENCH_NODE_PROBE`` is defined, as the
bench's make target does. The sign-off runs of the bench (RTL, netlists,
coverage, mutants and power) are built without it. Their burst run prints
a note that ``growing_node_pct`` was not measured and its floor not
checked, and prints no figure.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Definition
     - Limit
   * - ``round_cycles``
     - the most cycles any tile took for one round in the burst workload
     - 256
   * - ``accept_cycles``
     - the most cycles from a round's first beat to its last over the first
       32 rounds of the burst workload, with ``ro_valid`` held high
     - 24
   * - ``weight_latency_cycles``
     - the largest weight-path latency in a run without contention
     - 20
   * - ``growing_node_pct``
     - growing node-cycles of the eight tiles in rounds that begin with a
       load, as a share of 576 node-cycles for each cycle of the burst
       workload's window (see Burst workload)
     - at least 10.77

Sizing
------

The node sets the size of the tile. It holds about 45 flops (defect, root,
parent, parity, the boundary and odd flags, its time-like weight and the
growth of the edges it owns) and a three-level tree of pairwise compares
for the least root. A tile holds ``24 D`` nodes beside a control, load and
pair unit of about 4,000 cells, so its count is about ``24 D n + 4,000`` for
a node of ``n`` cells.

The first synthesis runs one node alone, then the tile, then the top.
``WINDOW_DEPTH`` is then set to the value from 3 to 5 whose tile comes
nearest the planned count in the table below, and the tile outline and the
die are sized from that synthesis. The planned counts of the tile and of
the top's own logic are held by the project's own cell count after
synthesis. The ``cells`` limit of the sign-off is a ceiling against runaway
synthesis and is not the plan.

The counts below are from the flow's synthesis at SS (the first synthesis
record of the tile and the first placement record of the top). A node is
394 to 623 cells (555 on average, the merge tree about 40% of it), well
above the plan, so depth 3 is the nearest and was chosen. At depth 4 the
tile synthesized to 60,738 cells.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Plan
     - First synthesis
   * - node
     - 230 cells
     - 555 cells on average
   * - ``WINDOW_DEPTH``
     - 4
     - 3
   * - tile
     - 26,000 cells
     - 46,037 cells, 5,340 um2
   * - top's own logic
     - 16,000 cells
     - 41,811 cells, 5,755 um2

The tile and the top both miss their planned counts, by 1.8 and 2.6 times.
The top's count is mostly flops: the 1,600 weight and control bits are held
twice (fabric registers and core shadow), each ring controller holds its
word 3, pointers, timers and maxima, and each collar its read register and
comparator. Both stay under the sign-off's ceiling.

The floorplan below was derived from the plan. The built floorplan follows
the measured cell area: the tile keeps its height and notch and grows to
170 um, and the die grows with it.

Floorplan
---------

Tile outline
~~~~~~~~~~~~

The tile is an L, a rectangle with a notch cut from the corner where its
spine edge meets its east edge. The notch holds the tile's SRAM, which
belongs to the top, with a 2 um halo on every side, and a strip of collar
cells between the SRAM's pin edge and the tile. The SRAM keeps its own
orientation, so its pin edge (the west edge, pins on M4) faces the notch's
inner vertical edge across the collar, as the reference on MBIST physical
implementation asks in its section on collar placement. In the tile's
coordinates, x runs from its west edge and y from its spine edge.

The rows lie 1.08 um (four rows) inside the outline, and the rows beside
the notch end the same distance short of it. The utilization of 58% is the
cell area over the area of these rows. Before synthesis, the cell area is
estimated from an average ASAP7 cell of 0.14 um². About one cell in five
of the tile is a scan flop (``SDFHx1_ASAP7_75t_L``, 1.35 x 0.27 um) and the
others are gates of 4 to 9 sites, about 0.085 um² on average.

.. list-table:: Tile outline at the plan
   :header-rows: 1

   * - Quantity
     - Value
     - Derivation
   * - cell area
     - 3,640 um²
     - 26,000 cells at 0.14 um²
   * - area of the rows
     - 6,276 um²
     - cell area at 58%
   * - notch
     - 24.0 x 46.0 um (1,104 um²)
     - SRAM 16.72 x 42.0 um, halo of 2 um round it, collar strip 3.28 um
   * - height
     - 68.04 um
     - 252 rows of 0.27 um, set by the lattice below
   * - width
     - 114.21 um
     - rows 65.88 um high, less the notch, give the area of the rows
   * - utilization as drawn
     - 58.0%
     - 6,278 um² of rows

Once synthesis has run, its cell area replaces the estimate. The height
and the notch stay, and the width takes up the difference.

The L is drawn as a rectangular die with rows, power grid and routing kept
out of the notch. The abstract carries the L as its outline and has no
obstruction over the notch.

Node placement
~~~~~~~~~~~~~~

The nodes are placed as the ancilla lattice. The ``D`` nodes of one
ancilla form a group, with time neighbours side by side. Ancilla ``(r, b)``
(lattice row ``r`` from 0 to 7, data column ``b`` from 0 to 6, see Tile) has
its group centred at ``x = (r + 1/2) p_x`` and ``y = (b + 1) p_y`` from the
lower left corner of the rows. A group spans one pitch in x and two in y, so
every spatial neighbour ``(r ± 1, b ± 1)`` is one diagonal step away.

The lattice region is 8 pitches by 7 and is sized to the groups, which need
5,310 um² at the plan (22,000 cells at 0.14 um², at 58%). Each lattice row
has three groups of two pitches and one free pitch at alternate ends, which
the placer fills from the neighbouring groups. Over the full height of the
rows this gives ``p_y`` = 9.41 um and ``p_x`` = 10.08 um, a lattice region
80.6 um wide. Neighbouring groups are then 13.8 um apart, centre to centre.

The control, load and pair unit takes the rest of the rows, which is a
column 7.45 um wide between the lattice and the notch and the arm beside
the notch (24.0 x 19.88 um), 968 um² together. It lies next to the
weight-load pins and the pair pins. The group positions are soft placement
guides, not fences.

Tile pins
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Layer
   * - ``clk``, ``rst_n``
     - spine edge, midway between the west edge and the notch
     - M3
   * - ``scan_*``, ``test_mode``, ``cfg_*``, ``st_*``
     - spine edge, west of the clock pin
     - M3
   * - ``pr_*``
     - spine edge, between the clock pin and the notch
     - M3
   * - ``wl_valid``, ``wl_ready``, ``wl_data``, ``wl_last``
     - the notch's inner vertical edge, facing the collar
     - M4
   * - ``VDD``, ``VSS``
     - the tile's M6 straps
     - M6

The tile routes signals on M1 to M6 and leaves M7 to the top.

Top
~~~

The top places the tiles in two rows of four, with column ``p`` holding
patch ``p``: tile ``2p`` (X) in the upper row and tile ``2p + 1`` (Z) in
the lower row. The lower row is mirrored about the x axis, so every tile's
spine edge and notch face the spine, which runs west to east between the
rows. The SRAMs of a column then face each other across the spine, with
their two ring controllers between them.

The die follows from the tile's outline, of width ``W``.

.. list-table:: Top sizes
   :header-rows: 1

   * - Quantity
     - Value
     - Derivation
   * - channel between columns
     - 11.88 um
     - plain, for the south-edge signals on M3, M5 and M7; no rows
   * - margins
     - 8.0 um west and east, 7.0 um north and south
     - pin access; no rows beside the tile rows
   * - spine
     - 40.0 um high (39.96 after snapping)
     - see below
   * - die width
     - ``4 W + 51.64`` um, 731.61 um with the tile's W of 169.992 um
     - four tiles, three channels and two margins
   * - die height
     - 190.08 um
     - two tiles, the spine and two margins

.. list-table:: Placement, lower left corner before snapping
   :header-rows: 1

   * - Instance
     - Orientation
     - x (um)
     - y (um)
   * - tile ``2p``
     - R0
     - ``8 + p (W + 11.88)``
     - 114.48
   * - tile ``2p + 1``
     - MX
     - ``8 + p (W + 11.88)``
     - 6.48
   * - SRAM of tile ``2p``
     - R0
     - its tile's x ``+ W - 18.74``
     - 116.48
   * - SRAM of tile ``2p + 1``
     - MX
     - its tile's x ``+ W - 18.74``
     - 30.52

The floorplan script snaps every origin to the row and site grid, finds
each instance by query and checks that every SRAM and its halo lie inside
their notch.

The spine holds the top's logic outside the collars, about 14,000 cells or
2,000 um² of cell area, so on average its cells fill a fifth of it. Its
height is set by the register cluster at its west end (the fabric's and the
core's copies of the weights, about 3,200 flops with their muxes), which at
58% takes about 125 um of a 20 um spine, and by the buses that run along
it. The congestion map of the first placed top confirms the height.

The congestion maps set it at 40 um. With the global router's reserve on
M2 to M4, a spine of 30 um left 14,000 to 25,000 units of horizontal
overflow over the fabric register file (its write decode and read
multiplexer) at placement densities of 0.50 and 0.40, and a spine of 40 um
none. The channels, the die ends beside the tile rows and the north and
south margins carry no rows, so every cell outside the notches lies in the
spine: no layer below M7 crosses a tile, and a cell in a
channel or margin reaches the spine only through a channel.

From west to east, the spine holds the readout interface and the weight
unit beside the readout pins, the shadow and fabric registers with the
AHB-Lite slave, the MBIST controller and the TAP at the middle, and pair
collection at the east edge. The write bus runs along its whole length, and
the ring controllers of each column sit between that column's two notches.
A register slice of each tile's pair stream sits beside the tile's pair
pins, so that every path across a tile port stays local. The MBIST bus is a
star from the middle to a register slice at the centre of columns 0 and 1
and of columns 2 and 3, with a chain inside each pair of columns, as the
reference on MBIST physical implementation recommends in its section on the
shared bus.

.. list-table:: Top pins
   :header-rows: 1

   * - Pins
     - Edge
     - Layer
   * - ``clk``, ``rst_n``, ``ro_*``
     - west, centred on the spine
     - M4
   * - ``pr_*``
     - east, centred on the spine
     - M4
   * - ``hclk``, ``hresetn``, AHB-Lite
     - south, centred on the west half
     - M5
   * - ``scan_in[15:8]``, ``scan_out[15:8]``, then ``tck``, ``trst_n``,
       ``tms``, ``tdi``, ``tdo``
     - south, middle
     - M5
   * - ``scan_in[23:16]``, ``scan_out[23:16]``, ``scan_en``, ``test_mode``,
       ``scan_in[39:32]``, ``scan_out[39:32]``
     - south, centred on the east half
     - M5
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - south, 4 um from the west end
     - M5
   * - ``scan_in[31:24]``, ``scan_out[31:24]``
     - south, 4 um from the east end
     - M5

The top routes signals up to M7, and M7 crosses the tiles. The global
router copies a block's obstruction on the layer below its top routing
layer onto the top layer, so it is given M8 as its top layer with no
capacity, and M7 keeps its tracks over the tiles between the power straps. Each pin group sits beside the
channel or die end nearest its column, and each tile's chains go to the
group nearest its column.

Clocking
--------

The core clock enters at the west edge on the spine's centre line. The tree
builder makes two trees from it: one for the top's registers and one for the
tiles and the three clock gates of the shadow, snapshot and MBIST registers,
each tile being a sink that carries its own insertion delay from the tile's
timing view. The top's registers are then clocked at the same time as the
tiles' registers.

Each tile's clock pin sits on its spine edge, midway between its west edge
and its notch, and mirroring keeps it at the same x in both rows. After the
tree is built, each pin gets a clock buffer of its own, placed in the spine
row against the pin and driven from the leaf net that the tree gave the
pin. The pin then sees a short wire and the sharp edge that the tile's
timing view assumes. A tile whose registers the placement estimate then
puts more than half a buffer delay before the top's registers gets a second
buffer in front of its pin buffer.

The SRAM clock pins are left off the tree while it is built, so that the
tree builder does not give them a macro tree of their own. Each SRAM is
then clocked at the leaf level of its collar's read registers, in two
stages: a copy of the level-4 buffer above that leaf, placed beside it,
drives only the wire into the notch strip, where a second buffer drives the
SRAM's clock pin.

``hclk`` enters on the south edge and serves only the fabric registers and
the AHB-Lite slave at the west of the spine. ``tck`` enters at the middle
of the south edge and serves only the TAP. No clock is divided.

After the tree, the top's chains of each clock are shared out again by
whole leaf clusters, in bands by height, so that a chain changes its leaf
only between clusters and its hold repair stays small. Each chain keeps its
ports, its tail and its clock. The check ``make clock-pins`` reports the
slew at every tile clock pin at TT, held to the kit's 60 ps clock slew
limit, and the arrival of each SRAM and tile against the registers that it
exchanges data with at SS and FF.

No clock mux exists. MBIST runs on the core clock, so the collars switch
only the SRAM's address, data and enables. In scan shift the tester drives
``clk`` and ``hclk`` through the same pins and trees. Every chain holds
flops of one clock, so no lock-up latch is needed, and every clock gate is
enabled while ``scan_en`` is high.

Timing across the levels
------------------------

The top is timed with the tile's timing views, one for each corner and each
written in a session of its own, from the tile's func constraints without
the inputs' driving cell and the outputs' loads: the view writer counts the
driving cell into every arc and adds the constraints' load to every index
of an output's table. Each tile port buffer stands beside its pin, so that
no boundary net holds a long wire, which a view can only model as a lumped
load. A view holds one delay for each arc, the late one, while a hold path
out of a tile takes the early one, about 3.5% less at FF. The top's flow
therefore times the tiles' arcs at an early derate of 0.92, sign-off's 0.95
times that ratio. Timing across both netlists, with each tile's parasitics
read once for each instance (``make flat-timing``), checks the result at SS
and FF in every mode.

Power grid
----------

The grid is derived from the bump array down. It is fixed at the floorplan
and stays unchanged through closure. Bumps lie on a 50 um grid centred on
the die (10 columns by 4 rows at the plan) and carry VDD and VSS in a
checkerboard, with VDD at the lower left bump. Each rail's nearest bumps
are therefore 70.7 um apart on the diagonal.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Use
     - Straps
   * - bump
     -
     - VDD and VSS pads of 16 um
     - one pad per grid point
   * - M9
     - vertical
     - power only
     - 1.6 um wide, VDD and VSS alternating 2.5 um apart, each pair centred
       on a column of bumps
   * - M8
     - horizontal
     - power only
     - as M9, centred on the rows of bumps
   * - M7
     - vertical
     - power and the top's signals
     - 0.544 um wide, VDD and VSS each every 10 um, over tiles and spine
   * - M6, M5
     - horizontal, vertical
     - the top's straps outside the tiles
     - every 10.8 um (M6) and 5.4 um (M5), as in the tile; at 4.32 and
       2.16 um the via stacks to every row's rails crowded the detailed
       router
   * - M6, M5
     - horizontal, vertical
     - the tile's straps, and its pins on M6
     - every 10.8 um (M6) and 5.4 um (M5)
   * - M2, M1
     - horizontal
     - follow-pin rails
     - every row

Each net has an M9 strap every 5 um, so a 16 um pad covers three straps of
its own net and lands only on those, and every bump feeds straps of its own
net. M8 and M9 carry no signal. The M7 straps reach the tiles' M6 pins at
every crossing and the top's M5 and M6 straps, which also cross each
SRAM's M4 supply pins. The M7 straps take about 13% of its tracks, and the
tile's M5 and M6 straps about 7% of theirs each, which leaves the node mesh
its routing.

The limit of 3% static drop per rail holds at 1.25 times the power of the
burst workload. Static drop is proportional to current, so at the
workload's power the limit is 3% / 1.25 = 2.4%, which is 15.1 mV of the
0.63 V supply at the SS corner. It is shared between the levels, because
their drops add.

.. list-table:: IR-drop budget at the burst workload's power
   :header-rows: 1

   * - Level
     - Path
     - Share
     - Drop
   * - top
     - bumps to the tile's M6 pins and to the spine's cells
     - 1.8%
     - 11.3 mV
   * - tile
     - M6 pins to the tile's cells
     - 0.6%
     - 3.8 mV

The top takes the larger share because its current spreads from bumps
70.7 um apart through M9 and M8, while the tile's current travels at most
5 um along its M6 straps to the nearest M7 strap of its net. The drop is
analysed at the top for each of the eight tile placements, with every tile
at its own activity from the burst workload and 3 mW for each SRAM. The
part of each result that comes from the SRAM's power rests on that figure
and is an estimate.

Timing budgets
--------------

Setup is timed at the SS corner (0.63 V, 100 C) and hold at SS and FF, with
parasitics extracted from the layout. Every clock has an uncertainty of
40 ps for setup and 10 ps for hold. Cells and nets have 5% derates, early
and late. The SRAM has only a typical view and is derated by 10%, so every
path to or from an SRAM pin is an estimate. SLVT cells are at most 28% of
the cells of each level, and LVT is unrestricted.

Every input is driven by ``BUFx4_ASAP7_75t_L`` and every output is loaded
with 10 fF. Delays count from the mean clock arrival at the registers, and
every minimum delay is 0.

.. list-table:: Top port budgets
   :header-rows: 1

   * - Ports
     - Clock
     - Modes
     - Input delay
     - Output delay
   * - ``ro_valid``, ``ro_data``, ``ro_patch``, ``ro_round``, ``pr_ready``
     - ``clk``
     - func, mbist, shift
     - 0.50 ns
     -
   * - ``ro_ready``, ``pr_valid``, ``pr_data``
     - ``clk``
     - func, mbist, shift
     -
     - 0.625 ns
   * - ``hresetn`` and the AHB-Lite inputs
     - ``hclk``
     - func, mbist, shift
     - 2.2 ns
     -
   * - AHB-Lite outputs
     - ``hclk``
     - func, mbist, shift
     -
     - 2.2 ns
   * - ``tms``, ``tdi``
     - ``tck``
     - all
     - 16 ns (40% of 40 ns)
     -
   * - ``tdo``
     - ``tck``
     - all
     -
     - 16 ns (40% of 40 ns)
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - ``clk`` or ``hclk``, by chain
     - shift
     - 4.0 ns (40% of 10 ns)
     - 4.0 ns (40% of 10 ns)

``tdo`` is launched on the falling edge of ``tck`` and is captured outside
on the rising edge. ``scan_en`` and ``test_mode`` are set by case analysis
in every mode, 0 in func and mbist and 1 in shift.

Every tile port is registered inside the tile, and the top drives and
captures every tile port from a register beside it.

.. list-table:: Tile port budgets
   :header-rows: 1

   * - Ports
     - Mode
     - Input delay
     - Output delay
   * - every port but ``clk`` and ``test_mode``
     - func
     - 0.60 ns
     - 0.60 ns
   * - every port but ``clk`` and ``test_mode``
     - shift
     - 4.0 ns
     - 4.0 ns

The inside of the tile thus has 0.65 ns of the core period between a pin
and its register, and the top has 0.60 ns on its side.

Crossings between ``clk``, ``hclk`` and ``tck``, and the paths from the
asynchronous inputs ``rst_n`` and ``trst_n``, are bounded by
``set_max_delay`` of 1.25 ns with the clock latency ignored, and have no hold
check. Every crossing is synchronized or qualified by a synchronized signal,
which takes at least two cycles of the receiving clock, so a bound of one
core period keeps qualified data stable when it is sampled. The long paths
of the top (write bus, pair collection, MBIST bus) are cut by register
slices, not by exceptions.

The merge step is the tile's tightest loop: a least-of-seven tree of node
indices between groups 13.8 um apart, which stays one cycle. The abstract
hides the paths inside the tiles, so a flat timing run over both levels'
netlists is made from the first full pass.

Test
----

The scan chains are those listed under Scan. They are stitched after
synthesis, by clock domain, and hold at most about 1,500 flops each. At the
plan a tile has about 5,400 flops, about 1,350 to a chain. A load through
the longest chain then takes 15 us at the shift period. A shift simulation
of the final netlist passes a pattern through every chain and checks that
it leaves after the chain's length.

MBIST is run through the TAP.

.. list-table:: MBIST through JTAG
   :header-rows: 1

   * - Step
     - TAP action
   * - reset
     - ``trst_n`` low, or five cycles with ``tms`` high
   * - start
     - load MBIST_CTRL in the instruction register, shift in run = 1
   * - wait
     - load MBIST_STATUS, capture and shift until done reads 1
   * - result
     - any fail and the fail bit of each SRAM, from the same shift
   * - leave
     - load MBIST_CTRL, shift in run = 0

March C- makes 10 accesses an address, so one background takes at least
2,560 cycles and the two take at least 5,120, 6.4 us at the core clock.

The testbench drives the decoder's ports only and checks every pair on
``pr_data`` against the reference model, pair for pair within each tile. It
reads the test cases that the model generates, each a set of register
writes, input beats and expected pairs per tile. Its runs are:

.. list-table::
   :header-rows: 1

   * - Run
     - Content and checks
   * - ``burst_workload``
     - the burst workload (see Burst workload) with ``ro_valid`` held high
       until the rings fill and ``ro_ready`` is held low for 8 cycles or
       more; no round lost; prints ``round_cycles``, ``accept_cycles`` and,
       in the bench's own build, ``growing_node_pct`` with its floor and
       each tile's count against the model; gives the activity for power
   * - ``latency``
     - rounds far enough apart that nothing contends; prints
       ``weight_latency_cycles``
   * - ``random``
     - the random cases, with random gaps on ``ro_valid`` and stalls on
       ``pr_ready``
   * - ``model_cases``
     - the directed cases of the model
   * - ``backpressure``
     - ``pr_ready`` held low until the rings fill and ``ro_ready`` falls,
       then released; no pair lost or repeated
   * - ``malformed``
     - incomplete rounds, extra beats and jumps of the round number; the
       error counters and the rounds stored
   * - ``flush_full``
     - a flush with the rings full; every defect of every round paired
       exactly once
   * - ``registers``
     - reset values, access types and the requests that meet of the
       interface specification
   * - ``jtag_mbist``
     - IDCODE, BYPASS and a full MBIST through the TAP without traffic
   * - ``mbist_traffic``
     - MBIST entered over live traffic, then traffic resumed and checked
   * - ``reset_core``
     - ``rst_n`` alone in mid-patch and mid-pair, including a pulse of one
       cycle; a beat offered in the first cycle after release; the automatic
       apply
   * - ``reset_fabric_tap``
     - ``hresetn`` alone in mid-traffic and during a pending apply, with a
       write and a read in the first cycle after it; ``trst_n`` alone

The figures are defined under Figures. ``weight_latency_cycles`` is printed
by the latency run alone, because the sign-off takes the largest value over
all runs and the other runs have contention. Round time and weight-path
latency are read from the snapshot registers over AHB-Lite.

RTL freeze
----------

The RTL is frozen. The tile's RTL last changed at commit f762cc5 and the
top's at commit 01558b4. Commit 797784e mended four faults that failing
bench checks showed at resets and in SNAP_LATENCY, and 01558b4 made the
reset synchronizer one chain, as sign-off's crossings check requires. Line and branch coverage is checked
in CI at both levels. A later change to rtl/ needs a reason from a report,
a review or a failing test, and is recorded with it.
