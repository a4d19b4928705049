Integration notes
=================

The decoder ``decoder`` is a hard block in ASAP7 that matches the syndrome
defects of four distance-7 surface-code patches at 800 MHz. It takes soft
readout from the readout controller, sends matched pairs to the Pauli-frame
unit, is configured over AHB-Lite, and is tested through scan chains and a
JTAG TAP of its own. It contains eight copies of the hardened tile
``decoder_tile`` and eight ``fakeram_256x64`` SRAMs, one in the notch of each
tile, and takes its supply only from a bump array over it. Its ports and
registers are given in the interface specification, and its behaviour in the
decoder specification.

The block is not signed off. Its open items, and the project's checks that
stand in for them, are listed under Limits and open items.

Runs
----

Every figure in this document comes from the run below and stands in a
table, so that a new build changes only the tables. The run is the layout
of commit 10ecfda (runs/short_edges.rst): both levels from an empty build
folder to GDS at that commit, then the top's final stage again with the
flow files of 691bc2e on the same routed database, both sign-off runs,
every project check, and ``make views`` from the final databases.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Sign-off result
     - Results
   * - layout of commit 10ecfda
     - ``decoder_tile``
     - SIGNOFF PASS
     - ``build/decoder_tile``, ``build/signoff/decoder_tile``
   * - layout of commit 10ecfda, final stage at 691bc2e
     - ``decoder``
     - SIGNOFF OPEN on the two tool items alone
     - ``build/decoder``, ``build/signoff/decoder``, ``build/views``

Hand-off views
--------------

``make views`` writes the views of both levels into ``build/views`` (or the
folder given as ``VIEWS``) from the final databases of one build and from the
sign-off run of each level. It first checks that every database, GDS,
abstract and SDC that it reads is, by its SHA-256, the file that the sign-off
run judged (the run's ``report.json``), and it stops on any other. It fails
when a view is missing or empty. Every view is written afresh at each call,
and ``MANIFEST`` records the commit, the files that the checkout shows as
changed (the sign-off runs and the IR maps write their records into
``runs/``), the verdict of both sign-off runs and the size and SHA-256 of
every view. The views' MANIFEST names the commit at which they were
written.

.. list-table:: Views of the tile (``decoder_tile/``)
   :header-rows: 1

   * - View
     - Made by
     - Use and contents
     - Leaves out
   * - ``decoder_tile.gds``
     - the tile flow (``make tile-final``)
     - the routed tile; the top's GDS already holds it
     -
   * - ``decoder_tile.lef``
     - the tile flow (``make tile-abstract``)
     - the L outline as OVERLAP shapes, obstructions on M1 to M6 over the L
       and none over the notch, signal pins on M3 and M4, supply pins on the
       M6 straps
     - the OVERLAP layer is read only with a technology LEF that defines it
       (the flow enables it in its copy of the kit's LEF, where it is
       commented out; other readers drop those shapes with a warning)
   * - ``decoder_tile_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - the tile flow (``make tile-abstract``), one session for each corner,
       from the func SDC without its driving cell and output loads
     - the tile's port timing as the top reads it
     - shift mode, arcs of ``scan_en`` and ``test_mode`` (held by case
       analysis), power; the ``area`` is the cell area, not the outline
   * - ``decoder_tile.v``
     - the tile's sign-off run (layout export)
     - the final netlist
     - cells without signal pins (fill, taps), supply pins
   * - ``decoder_tile.SS.spef``, ``.TT.spef``, ``.FF.spef``
     - the tile's sign-off run (extraction)
     - parasitics of one tile, read once for each instance
       (``read_spef -path u_tileN``)
     - the kit has one set of extraction rules, so the three files are the
       same
   * - ``func.sdc``, ``shift.sdc``
     - ``constraints/decoder_tile``
     - the tile's modes
     - see the note on SDC below

.. list-table:: Views of the top (``decoder/``)
   :header-rows: 1

   * - View
     - Made by
     - Use and contents
     - Leaves out
   * - ``decoder.gds``
     - the top flow (``make top-final``)
     - the whole block with the tiles merged, the power grid to M9
     - the SRAM cell is empty, because the kit has no layout for it; no
       bump pad is drawn
   * - ``decoder.lef``
     - ``make views`` (``write_abstract_lef`` on the final database)
     - the rectangular outline, obstructions on M1 to M9 over the whole
       block, signal pins on M4 and M5, and the bump landings on M9 as the
       pins of ``VDD`` and ``VSS``; reads with the kit's technology LEF
     -
   * - ``decoder_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - ``make views`` (``write_timing_model`` on the top's sign-off layout
       with its SPEF), one session for each corner, from the func SDC
       without its driving cell and output loads
     - timing of the block's ports for the chip
     - shift and mbist modes, arcs of ``scan_en``, ``test_mode`` and the
       unread ``htrans[0]``, the asynchronous path from ``rst_n`` to
       ``ro_ready`` and ``pr_valid``, power; the ``area`` is the cell area,
       not the outline
   * - ``decoder.v``
     - the top's sign-off run (layout export)
     - the final netlist, which instantiates ``decoder_tile`` and
       ``fakeram_256x64`` by name
     - cells without signal pins, supply pins
   * - ``decoder.SS.spef``, ``.TT.spef``, ``.FF.spef``
     - the top's sign-off run (extraction)
     - the top's own nets; the tiles' inner nets are in the tile's SPEF
     - the three files are the same, as for the tile
   * - ``func.sdc``, ``shift.sdc``, ``mbist.sdc``
     - ``constraints/decoder``
     - the block's modes
     - see the note on SDC below
   * - ``decoder_pins.csv``
     - ``make views``, from the final database
     - every signal pin: name, direction, edge, layer and centre, by edge
       and along it
     -
   * - ``decoder_bumps.csv``
     - ``make views``, from the final database
     - every bump: net, centre, pad size and the number of M9 straps it
       lands on
     - the database holds the landings, not the pads, so the bump centres
       in x are taken on the floorplan's grid and each landing is checked
       to lie under its pad

The top's views are timed with the tile's Liberty and the SRAM's
typical-only Liberty (derated by 10%). Every figure that rests on them is an
estimate: paths to and from an SRAM pin, the SRAMs' 3 mW each in power and
IR drop, the top's hierarchical slack, and in the top's Liberty the clock
tree paths and the arcs of the tile chains (``scan_in[31:0]``,
``scan_out[31:0]``). Timing across both levels is checked by the project's
flat timing run (``make flat-timing``).

Every SDC sources the sign-off command's helper (``/opt/signoff/sdc.tcl``),
whose ``at_mean_arrival`` sets each port delay against the register nearest
the mean clock arrival. ``shift.sdc`` and ``mbist.sdc`` source
``constraints/decoder/func.sdc``. The files therefore read as given from the
project's root on a machine with that command. Elsewhere each port delay
is its budget plus the insertion delay of its clock in the clock table
below, counted from the clock port.

Instantiation
-------------

The block is placed as one macro, unrotated, so that its bump landings line
up with the chip's bump array. Readout enters on the west edge, pairs leave
on the east edge, and AHB-Lite, JTAG and scan sit on the south edge. The
north edge has no signal pin. Inside, the tiles stand in two rows of four,
the lower row mirrored, with the spine of the top's own logic between them
(decoder specification, Floorplan).

.. list-table:: Outline and pins
   :header-rows: 1

   * - Item
     - Top
     - Tile
   * - outline
     - rectangle, 731.608 x 190.08 um
     - L, 169.992 x 68.04 um less a notch of 24.0 x 46.08 um where the spine
       edge meets the east edge
   * - signal pins
     - west 78 on M4, east 34 on M4, south 175 on M5, north none
     - spine edge 52 on M3, the notch's inner edge 67 on M4
   * - pin shapes
     - 0.024 x 0.192 um, from the die edge inward (M4 on the west and east
       edges, M5 on the south edge), 0.192 um apart
     - 0.018 x 0.5 um on M3, 0.048 x 0.024 um on M4
   * - supply pins
     - ``VDD`` and ``VSS``, 90 landings on M9 each
     - ``VDD`` and ``VSS``, 7 straps on M6 each
   * - signal routing
     - M2 to M7; M8 and M9 carry power only
     - M2 to M6
   * - routing rules
     - the kit's technology LEF with the end-of-line spacing of M1 and M3 at
       the ASAP7 PDK Design Rule Manual's values (25 nm in front of an edge
       under 37 nm, 31 nm between two; ``flow/asap7_tech.py``), and the
       power grid's M2-M5 via stacks with their M3 and M4 pads on the tracks
     - the same

The pin groups of the south edge are placed by channel (decoder
specification, Floorplan, Top), and every position is in
``decoder_pins.csv``.

.. list-table::
   :header-rows: 1

   * - Interface
     - Connect to
     - Notes
   * - ``clk``, ``rst_n``
     - the core clock of the readout controller, and its reset
     - ``rst_n`` may be asserted at any time; ``clk`` must run for the
       release to take effect
   * - ``ro_*``
     - readout controller
     - valid/ready; see Readout source below
   * - ``pr_*``
     - Pauli-frame unit
     - valid/ready; the order between tiles is free
   * - ``hclk``, ``hresetn`` and AHB-Lite
     - a slave port of the fabric
     - ``hresetn`` is asserted and released on ``hclk`` edges and is low
       over at least one rising edge
   * - ``tck``, ``trst_n``, ``tms``, ``tdi``, ``tdo``
     - the chip's JTAG, as a TAP of its own
     - the TAP has no boundary register
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - the chip's scan controller
     - ``scan_en`` and ``test_mode`` are 0 in function

Power
-----

The block has one supply, ``VDD`` and ``VSS``, with no power switch,
retention or power ring. Bumps on a 50 um grid, centred on the block, carry
``VDD`` and ``VSS`` in a checkerboard. The block draws no pad; each bump
lands on the M9 straps of its own net under a 16 um pad, and those landings
are the supply pins of the LEF. M9 straps run vertically and M8 straps
horizontally, both power only (decoder specification, Power grid).

.. list-table:: Bumps
   :header-rows: 1

   * - Item
     - Value
   * - count
     - 60, 15 columns by 4 rows, 30 ``VDD`` and 30 ``VSS``
   * - centres
     - x from 15.804 to 715.804 um, y from 20.04 to 170.04 um, from the
       block's lower left corner
   * - polarity
     - ``VDD`` at the lower left bump
   * - pad
     - 16 um, on three M9 straps of its net (1.6 um wide, 5 um apart)

The static drop limit is 3% per rail at 1.25 times the power of the burst
workload, counted at the SS corner (0.63 V) from the bumps. It is shared
between the levels, because their drops add. The chip's grid and package up
to the bumps are outside it.

.. list-table:: IR drop and power at the burst workload
   :header-rows: 1

   * - Level
     - Path
     - Share
     - Measured
     - Run
   * - top
     - bumps to the tiles' M6 pins and the spine's cells
     - 1.8% (11.3 mV)
     - 1.49% on ``VDD``, 1.50% on ``VSS``, both worst at an SRAM
       (estimate); 88.48 mW at SS
     - sign-off run
   * - tile
     - M6 pins to the tile's cells
     - 0.6% (3.8 mV)
     - 0.30% on ``VDD``, 0.23% on ``VSS``; 4.745 mW at SS
     - sign-off run
   * - both, at each of the eight tile placements
     - bumps to the tile's cells
     - 2.4%
     - at most 1.20% on ``VDD`` and 1.27% on ``VSS``
     - ``make ir-maps``

The block's power counts each SRAM at 3 mW, which is an estimate.

Clocks
------

The three clocks are asynchronous to one another, and the block assumes no
phase relation between them. No clock is divided, generated or multiplexed
inside the block. Every clock has 40 ps of setup and 10 ps of hold
uncertainty. ``tdo`` is launched on the falling edge of ``tck``.

The insertion delay below is the mean clock arrival at a level's own
registers, from its clock port, as the sign-off run reports it. The top's
figure counts only the top's registers; its tree is balanced so that the
tiles' registers are clocked with them. Port budgets count from this mean
arrival, so the chip should clock the registers that talk to the block as if
the block's clock pin had this latency. The Liberty views carry the same
relation in their clock tree paths.

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Port (edge)
     - Period
     - Insertion at SS, TT, FF
     - Port register skew at SS
   * - core
     - ``clk`` (west)
     - 1.25 ns; 10 ns in shift
     - 0.567, 0.445, 0.376 ns
     - 39.2 ps (limit 62.5)
   * - fabric
     - ``hclk`` (south)
     - 5 ns; 10 ns in shift
     - 0.337, 0.254, 0.208 ns
     - 33.4 ps (limit 250)
   * - test
     - ``tck`` (south)
     - 40 ns
     - 0.130, 0.101, 0.086 ns
     - 21.4 ps (limit 2,000)
   * - tile core clock
     - ``clk`` of ``decoder_tile``
     - as ``clk``
     - 0.189, 0.140, 0.112 ns from the tile's pin
     - 11.4 ps

.. list-table:: Clock trees
   :header-rows: 1

   * - Figure
     - Top
     - Tile
   * - worst clock pin slew at TT, as sign-off counts it (the level's own
       registers)
     - 44.6 ps (limit 60)
     - 29.5 ps (limit 60)
   * - worst slew at a tile's clock pin at TT (``make clock-pins``)
     - 13.7 ps (limit 60)
     -
   * - clock skew at the level's own registers
     - 85.9 ps
     - 20.9 ps
   * - tiles' registers against the top's mean arrival at TT
       (``make clock-pins``)
     - -11.9 ps (``u_tile6``) to +27.0 ps (``u_tile2``)
     -
   * - SRAM clock pins against the mean of their write and read registers
       at TT (``make clock-pins``)
     - -3.0 to -40.0 ps (each SRAM clocked early)
     -

Resets and start-up
-------------------

Each reset acts on its own domain, and the resets can be released in any
order (decoder specification, Clocks, resets and modes; interface
specification, Ports during reset).

.. list-table::
   :header-rows: 1

   * - Reset
     - Alone it
     - First access after its release
   * - ``rst_n``, asynchronous assertion, released through a 16-stage
       synchronizer on the 16th ``clk`` edge after it rises, and one more
       register to the tiles
     - resets the readout state, weight pipeline, rings, tiles, pair
       collection, shadow registers and core status, and aborts a running
       MBIST; ``ro_ready`` and ``pr_valid`` are 0 from the moment it falls;
       the fabric registers keep their values
     - ``ro_ready`` stays 0 until the apply that the fabric starts by
       itself is acknowledged; each patch then drops its beats until its
       round number changes, and the next round only sets the previous hard
       decisions; apply and snapshot commands get ERROR while the core is
       in reset
   * - ``hresetn``, a timed AHB-Lite input released on an ``hclk`` edge
     - clears the apply and snapshot requests at once, and the weight and
       control registers on the second ``hclk`` edge after it is sampled
       low; the core keeps its shadow registers and goes on decoding
     - a transfer in the first cycle after release is accepted with no wait
       state; an acknowledge from the core to a request that the reset
       cleared is ignored, and a new request waits until it has fallen
   * - ``trst_n``, asynchronous, TAP only
     - puts the TAP in Test-Logic-Reset with IDCODE selected and clears the
       MBIST run bit; a running test ends normally, and done and the fail
       flags are kept
     - the TAP starts from Test-Logic-Reset; ``trst_n`` must be asserted and
       released while ``tck`` is stopped

After ``rst_n`` is released, the core's apply-needed flag makes the fabric
start an apply with the values that the registers hold, the reset values
after a fabric reset. ``enable`` resets to 1, so ``ro_ready`` rises once that
apply is acknowledged, and beats are then decoded with the reset weights.
Software then loads its calibration:

1. Read STATUS until core in reset, apply needed and apply pending are all
   0. A write to the weight or control registers while the automatic apply
   is pending gets an ERROR response.
2. Write CAL0 to CAL47, SPATIAL0, SPATIAL1 and CTRL.
3. Write apply to COMMAND, and read STATUS until apply pending is 0.

The readout controller should send no beat before step 3 has completed,
unless rounds decoded with the reset weights are acceptable. After a fabric
reset alone the core goes on with its own copy of the weights, and software
loads the registers again before its next apply, because they have returned
to their reset values.

The register map, the access rules and the outcome of requests that meet
are given in the interface specification (Register map, and Requests that
meet).

Readout source
--------------

Each patch sends its round as six beats in order, with round numbers that
rise by one (modulo 256). Patches may interleave. An apply takes effect at
a cycle in which no patch is inside a round, so a source that keeps some
patch inside a round at every cycle delays the apply without limit. A
source that sends patches one round at a time gives such a cycle at every
round.

When the Pauli-frame unit holds ``pr_ready`` low, the tiles stall, the
rings fill and ``ro_ready`` falls. No round or pair is lost.

Port budgets
------------

Every input is driven by ``BUFx4_ASAP7_75t_L`` and every output is loaded
with 10 fF. Delays count from the mean clock arrival at the block's
registers (see Clocks), and every minimum delay is 0, so hold is checked
against an input that changes right after the clock edge.

.. list-table:: Top port budgets (input delay, output delay)
   :header-rows: 1

   * - Ports
     - Clock
     - func and mbist
     - shift
   * - ``ro_valid``, ``ro_data``, ``ro_patch``, ``ro_round``, ``pr_ready``
     - ``clk``
     - 0.5 ns in
     - 0.5 ns in
   * - ``ro_ready``, ``pr_valid``, ``pr_data``
     - ``clk``
     - 0.625 ns out
     - 0.625 ns out
   * - ``hresetn`` and the AHB-Lite inputs, AHB-Lite outputs
     - ``hclk``
     - 2.2 ns in, 2.2 ns out
     - 2.2 ns in, 2.2 ns out
   * - ``tms``, ``tdi``, ``tdo``
     - ``tck``
     - 16 ns in, 16 ns out
     - 16 ns in, 16 ns out
   * - ``scan_en``, ``test_mode``, ``scan_in[36:0]``, ``scan_out[36:0]``
     - ``clk``
     - 0.5 ns in and out
     - 4.0 ns in and out
   * - ``scan_in[39:37]``, ``scan_out[39:37]``
     - ``hclk``
     - 2.0 ns in and out
     - 4.0 ns in and out
   * - ``rst_n``, ``trst_n``
     - asynchronous
     - at most 1.25 ns to the first register, no hold check
     - as in func

``scan_en`` and ``test_mode`` are also held by case analysis, at 0 in func
and mbist and at 1 in shift. The tile's own budgets (0.6 ns in and out in
func, 4.0 ns in shift) are met inside the block and concern only the top.

Test access
-----------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
   * - func
     - 0
     - 0
     - ``clk``, ``hclk`` and ``tck`` at their own periods
   * - shift
     - 1
     - 1
     - ``clk`` and ``hclk`` at 10 ns from the tester
   * - mbist
     - 0
     - 0
     - as in func, with MBIST started through the TAP

Scan
~~~~

The block has 40 scan chains, each of one clock, with no lock-up latch. The
TAP and the reset synchronizers are outside scan. To shift, hold
``scan_en`` and ``test_mode`` at 1 and drive ``clk`` and ``hclk`` from the
tester at 10 ns; ``scan_en`` enables every clock gate. Inputs change after
the falling edge, and a chain's output shows the bit shifted in its length
minus one rising edges earlier, inverted where the table says so, because
the kit's scan flop has only an inverted output. ``test_mode`` hands the
core reset to ``rst_n`` directly, without the synchronizer, for capture.
The shift simulation of the final netlists (``make scan-shift``) held
``rst_n``, ``hresetn`` and ``trst_n`` low and every other input at 0.

.. list-table:: Scan chains
   :header-rows: 1

   * - Chains
     - Clock
     - Flops
     - Output
   * - ``4t + c`` for chain ``c`` of tile ``t`` (0 to 31)
     - ``clk``
     - 840 (``c`` = 0) or 841
     - chain ``4t`` as shifted in, the others inverted
   * - 32 to 36, the top's core flops, stitched after the clock tree in the
       order of its leaves
     - ``clk``
     - 1,378, 1,368, 1,383, 1,380 and 1,365
     - 34 and 36 inverted
   * - 37 to 39, the top's fabric flops, stitched in the same way
     - ``hclk``
     - 647, 650 and 645
     - 37 and 39 inverted

The longest chain, 1,383 flops, loads in 13.83 us at the shift period.
The lengths and inversions of the top's chains are set by the routed
clock tree, so they change with each build; the shift simulation writes
them for each build (``build/scan_shift/decoder/chains.svh``).

MBIST
~~~~~

MBIST runs March C- on all eight SRAMs at once at the core clock, with a
solid and a checkerboard background. It is controlled through the TAP (IEEE
1149.1, 4-bit instruction register, which captures ``0001``).

.. list-table:: TAP instructions
   :header-rows: 1

   * - Instruction
     - Code
     - Data register
   * - IDCODE
     - ``0001``
     - 32 bits, ``0x0DEC0A57``
   * - MBIST_CTRL
     - ``1000``
     - 1 bit: run
   * - MBIST_STATUS
     - ``1001``
     - 10 bits: ``[0]`` done, ``[1]`` any fail, ``[2 + i]`` fail of SRAM
       ``i``
   * - BYPASS
     - ``1111`` and every unused code
     - 1 bit

A test is run as follows:

1. Reset the TAP with ``trst_n`` or five ``tck`` cycles with ``tms`` high.
2. Load MBIST_CTRL and shift in run = 1. ``ro_ready`` falls, and the collars
   take the SRAMs once the weight path and the tile loads are idle.
3. Load MBIST_STATUS and capture and shift it until done reads 1.
4. Read any fail and the fail bit of each SRAM from the same shift. SRAM
   ``i`` is the SRAM of tile ``i``.
5. Load MBIST_CTRL and shift in run = 0. The collars switch back, and the
   tiles, rings, readout state and previous hard decisions are reset as by a
   core reset, so each patch drops its beats until its round number changes.
   The registers and the shadow copy are kept, and no apply is needed.

The test takes 10 accesses at each of 256 addresses for each background,
5,120 core cycles. Done rises within 5,170 core cycles of the update of
run = 1 on an idle datapath, and MBIST_STATUS shows it within three ``tck``
cycles more. A fail flag is sticky in each SRAM's collar. Done and the fail
flags read 0 after a core reset and are kept from the end of a test until
the next run or core reset. Only a core reset stops a running test. The
MBIST simulation of the final netlists (``make mbist-netlist``) read
status ``0000000001`` with good SRAMs and ``0010000011`` with a stuck cell in
SRAM 5.

Limits and open items
---------------------

.. list-table::
   :header-rows: 1

   * - Item
     - State
     - What stands in
   * - sign-off placement and macros
     - open as tool items: the command takes each tile as its bounding box,
       so the cells and SRAMs in the notches fail its padding and overlap
       tests (8 tiles in padding, 19,370 overlaps)
     - ``make floorplan-check``: nothing over a tile's L, each SRAM with its
       2 um halo inside its notch (52,736 checks); passes, and fails on a
       copy with a cell moved onto an L
   * - spacing at short edges, and the windows of sign-off's drc
     - the flow's KLayout deck, which sign-off runs, passes some of the ASAP7
       PDK Design Rule Manual's line-end rules (tip-to-side and tip-to-tip
       on M1 to M3, line ends on adjacent tracks on M5 and M7), and sign-off
       reads 296 of the top's 1,480 windows of 10 um
     - ``make short-edges`` over both levels' whole GDS: no gap, and it
       fails on drawn gaps under each rule; no run of the deck over the
       whole die was made
   * - timing across the levels
     - the hierarchical timing rests on the tile's Liberty, which holds the
       late delay of each arc; flat hold +3.4 ps at FF in every mode,
       against +3.356 ps hierarchical
     - ``make flat-timing`` on both final netlists; passes
   * - slew at the tiles' clock pins
     - the sign-off's clock slew check does not count a hardened block's
       clock pin, and the tile's Liberty indexes its arcs by output load
       only; each tile pin has a driver of its own at the pin
     - ``make clock-pins`` on the routed top: 13.7 ps at TT against the
       kit's 60 ps; passes
   * - SRAM timing and power
     - typical-only view, derated by 10%; 3 mW an SRAM
     - none; every figure on them is an estimate

The views of the build carry their own ``MANIFEST``, which names the commit
and the verdict of both sign-off runs.
