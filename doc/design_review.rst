Design review
=============

The decoder's plan was reviewed against the requirements before any design
work. The review worked concrete cases through the plan step by step: area
and pin counts against the floorplan, timing budgets across boundaries and
corners, the clock and power plans, and the design's own hazards. Each
fault it could show is listed below with its failing case, its severity,
the fix now in the specification or the reason for none, and the test or
run that covers it. A second review of the revised plan worked six more
cases (SR-1 to SR-6), each settled in the specification as it stands.

The status gives the result of the covering run on the current design.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 30 19 8

   * - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - DR-1
     - A beat gives 64 weight bits and 8 defect bits. On a 64-bit write bus
       a round needs 32 words (four for each of eight tiles), so it takes 32
       cycles instead of 24, and the last tile's weight word waits behind
       seven defect words, 23 cycles of latency against 20.
     - high
     - The write bus is 72 bits wide and carries the beat's defect bits.
       Each ring controller builds its defect word and writes it in the
       next cycle, when its SRAM is free (Decoder specification, Write bus
       and rings).
     - testbench runs ``burst_workload`` (``accept_cycles``) and ``latency``
       (``weight_latency_cycles``, Z tile of the last patch); model cases
       ``burst_workload`` and ``latency``
     - passed: ``accept_cycles`` 24, ``weight_latency_cycles`` 12
   * - DR-2
     - At depth 4, defects at (round 0, ancilla 5) and (round 1, ancilla 5)
       merge under root node 5, and (round 1, ancilla 6) joins them. Round
       0 leaves and node 5 is reused for round 4. When round 1 leaves, the
       partner search by root pairs (round 1, ancilla 6) with (round 4,
       ancilla 5), whose regions never touched.
     - high
     - A freed slot is cleared, and every root, parent and parity restarts
       from its own node at the start of each grow phase, while edge growth
       is kept (Decoder specification, Tile, Grow phase).
     - model case ``dr2_stale_root`` in the ``model_cases`` run
     - passed, with the sequence at ``WINDOW_DEPTH`` 3 (round 3 reuses the slot of round 0)
   * - DR-3
     - After round 4 loads into slot 0, slot 0 is adjacent to slot 1, which
       holds round 1. Defects at (round 1, ancilla 7) and (round 4, ancilla
       7) become one edge apart and are paired through an edge that does
       not exist.
     - high
     - The time-like edge from the newest slot to the oldest is open, and
       no growth, root or parity crosses it (Decoder specification, Tile,
       Window).
     - model case ``dr3_wrap`` in the ``model_cases`` run
     - passed, with the sequence at ``WINDOW_DEPTH`` 3
   * - DR-4
     - Input at 24 cycles a round against tiles taking up to 256 fills the
       64-round ring after about 71 rounds. The plan said neither that
       ``ro_ready`` falls nor how the 24-beat figure is then measured.
     - medium
     - ``ro_ready`` falls when a ring has less room than one round plus the
       beats in flight (Decoder specification, Write bus and rings), and
       ``accept_cycles`` is measured over the first 32 rounds (Decoder
       specification, Figures).
     - testbench runs ``burst_workload`` (rings filled, no round lost) and
       ``backpressure``
     - passed
   * - DR-5
     - ``hresetn`` is released on an ``hclk`` edge. A two-stage release
       synchronizer keeps the slave in reset two more cycles, in which it
       answers OKAY and drops a write sampled at the first edge.
     - high
     - ``hresetn`` is an AHB-Lite input timed with the AHB-Lite budget and
       has no synchronizer (Decoder specification, Clocks, resets and
       modes, and Timing budgets).
     - testbench run ``reset_fabric_tap`` (a write and a read in the first
       cycle after release)
     - passed; the run first showed the transfer lost, and the slave was fixed
   * - DR-6
     - ``rst_n`` pulses after beat 2 of patch 1. The beat counter restarts,
       so Z beats go to the X tile from then on with no error counted.
       ``ro_ready``, a flop with a synchronous reset, still accepts a beat
       on the first edge. The reload of the weights after reset has no
       handshake while software may be writing them.
     - high
     - A patch's beat count restarts at each change of round number, with
       an error if the round was incomplete, and after a core reset each
       patch drops beats until its round number changes. ``ro_ready`` and
       ``pr_valid`` are gated by the asynchronously asserted reset. The
       reload is an ordinary apply that the fabric starts (Decoder
       specification, Readout interface, Clocks, resets and modes, and
       Registers and crossings).
     - testbench run ``reset_core`` (``rst_n`` in mid-patch and mid-pair, a
       beat offered in the first cycle after release)
     - passed
   * - DR-7
     - The ring holds rounds 36 to 99 and the windows rounds 32 to 35. A
       flush bit that reaches the tiles at once retires rounds 32 to 35
       early and leaves rounds 96 to 99 unpaired once flush clears.
       ``enable`` and ``flush`` drive core logic with no listed crossing.
     - high
     - The flush point is recorded at the copy and follows the last
       accepted round through the ring. ``enable`` and ``flush`` reach the
       core only through the apply (Decoder specification, Flush, and
       Registers and crossings).
     - testbench run ``flush_full`` with model case ``dr7_flush_full``
     - passed
   * - DR-8
     - Ring controller 5 has read two of the four words of round 12 when
       its collar switches to BIST. The tile then takes March data as
       weights and defects, or waits and completes round 12 with the words
       of round 77.
     - medium
     - On MBIST entry ``ro_ready`` falls, and the collars switch only when
       the weight path, the rings and the tile loads are idle. On exit the
       tiles, rings, readout state and previous hard decisions are reset as
       by a core reset, and ``ro_ready`` stays low until that reset has acted
       (Decoder specification, MBIST).
     - testbench run ``mbist_traffic``
     - passed
   * - DR-9
     - A node holds about 45 scan flops, and a one-level least-of-seven
       takes 21 pairwise 7-bit compares, over 210 cells alone. A node is
       then 300 to 465 cells and a tile 33,000 to 48,600, which would start
       the first 110 x 68 um outline near 80% utilization instead of 58%.
     - high
     - The least root is found by a three-level tree. The node is
       synthesized alone first, ``WINDOW_DEPTH`` is set within 3 to 5 to
       come nearest 26,000 cells a tile, and the outline and the die are
       sized from that synthesis (Decoder specification, Sizing and
       Floorplan).
     - flow runs: first synthesis cell counts, floorplan utilization
     - measured: 555 cells a node and 46,037 a tile at depth 3, so the L is 170 um wide (first synthesis record)
   * - DR-10
     - The locked ``cells`` limits (52,000 for the tile, 32,000 for the top,
       which synthesis may exceed by half) are twice the estimates.
     - medium
     - Not changed. The limit is a ceiling against runaway synthesis,
       because settings alone move an ASAP7 count by about half. The plan
       is held by the project's own count per level against 26,000 and
       16,000 once the depth is set (Decoder specification, Sizing).
     - flow run: first synthesis cell counts per level
     - measured: tile 46,037 against 26,000, top 41,811 against 16,000
   * - SR-1
     - A measurement error in round ``t`` flips the defects of rounds ``t``
       and ``t + 1``, so the soft weight of round ``t`` belongs to the
       time-like edge between them. Kept with the edge into round ``t``, or
       used before round ``t + 1`` is loaded, it makes the wrong edge cheap
       and pairs defects across the wrong rounds.
     - high
     - The weights of round ``t`` are kept with its slot, belong to the edge
       from that slot to the next, and are used once round ``t + 1`` is
       loaded (Decoder specification, Tile, Window).
     - model case ``soft_weight_order`` in the ``model_cases`` run
     - passed
   * - SR-2
     - Every grow phase restarts roots and parities, so a cluster that was
       already even shows odd nodes until its parity has settled again.
       Growth in those cycles grows even clusters once more, which changes
       the pairs and can overrun the round.
     - high
     - Growth is allowed only after a fixed point, a quiet cycle in which
       no edge grew (Decoder specification, Tile, Grow phase).
     - random model cases in the ``random`` run and ``burst_workload``,
       compared pair for pair with the model; ``round_cycles``
     - passed
   * - SR-3
     - A core reset shorter than the fabric's synchronizer is never seen by
       the fabric, so no apply follows it and ``ro_ready`` stays low for
       ever.
     - high
     - The core holds an apply-needed flag, set by reset and cleared by a
       copy, whose synchronized level makes the fabric start an apply
       (Decoder specification, Registers and crossings). The reset
       synchronizer holds every core reset for 16 ``clk`` edges, so the
       fabric also clears the SNAP registers (Decoder specification,
       Clocks, resets and modes).
     - testbench run ``reset_core`` (a one-cycle pulse of ``rst_n``, and
       pulses of 300 ps to 2.5 ns read back through SNAP_ROUNDS)
     - passed
   * - SR-4
     - A new spatial weight, applied while a tile is in mid-round, reaches
       the tile on its configuration port at once. One grow phase then uses
       two weights, and rounds already in the ring are decoded with a
       weight applied after them.
     - medium
     - The spatial weight travels with each round in its defect word, and
       the tile's spatial weight port was removed (Decoder specification,
       Write bus and rings, and Tile).
     - model case ``spatial_weight_change`` in the ``model_cases`` run
     - passed
   * - SR-5
     - With the ring addressed by the round number, a jump of the round
       number writes over rounds that have not been read yet.
     - high
     - Each ring has its own write and read pointers, and a round number
       never selects an address (Decoder specification, Write bus and
       rings).
     - model case ``malformed`` in the ``malformed`` run
     - passed
   * - SR-6
     - ``hresetn`` during a pending apply clears the weight registers while
       the core, which has not yet seen the request fall, copies them, so
       cleared or mixed weights are loaded.
     - high
     - The request clears at once, the registers two ``hclk`` cycles later,
       where a write in the first cycle after release takes effect in place
       of the clear, and the core cancels a waiting copy when it sees the
       request fall (Decoder specification, Clocks, resets and modes).
     - testbench run ``reset_fabric_tap`` (``hresetn`` during a pending
       apply)
     - passed

A later change to the architecture is reviewed the same way, and its
findings are added to this table.
