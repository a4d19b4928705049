Integration notes
=================

The decoder ``decoder`` is a hard block in ASAP7, about 503 x 170 um at the
plan, that matches the syndrome defects of four distance-7 surface-code
patches at 800 MHz. It takes soft readout from the readout controller, sends
matched pairs to the Pauli-frame unit, is configured over AHB-Lite and is
tested through scan chains and a JTAG TAP of its own. It contains eight
copies of the hardened tile ``decoder_tile`` and eight SRAMs, and takes its
supply from a bump array over the block. Its ports and registers are given
in the interface specification, and its behaviour in the decoder
specification.

Hand-off views
--------------

The Makefile builds every view from a clean checkout.

.. list-table::
   :header-rows: 1

   * - View
     - Level
     - Contents
   * - abstract (LEF)
     - tile
     - the L outline, pins on M3 and M4, power pins on M6, obstructions on
       M1 to M6, nothing over the notch; used only to build the top
   * - GDS
     - tile
     - the routed tile, merged into the top's GDS
   * - abstract (LEF)
     - top
     - the die outline, signal pins on M4 (west and east) and M5 (south),
       obstructions on M1 to M9
   * - GDS
     - top
     - the whole block with its tiles and SRAMs, the power grid up to M9
       and the bump landing straps
   * - netlist
     - tile, top
     - the final netlists after scan insertion and any ECO; the top's
       netlist instantiates the tile by its module name
   * - SDC
     - tile
     - one file for each of ``func`` and ``shift``
   * - SDC
     - top
     - one file for each of ``func``, ``shift`` and ``mbist``
   * - SPEF
     - tile, top
     - extracted parasitics of each level; the tile's are read once for
       each of its eight instances
   * - Liberty
     - tile, top
     - timing views at the SS and FF corners, each written in a session of
       its own and from constraints without a driving cell on the clock

Timing of the paths to and from the SRAM pins rests on the SRAM's
typical-only view and is an estimate in every view. The top's views time
only the top's own paths, so the chip's timing uses the top's Liberty for
the ports and the flat netlists for anything inside.

Instantiation
-------------

The block is placed as one macro, unrotated, so that its bump landing straps
line up with the chip's bump array (see Power). Readout enters on the west
edge, pairs leave on the east edge, and AHB-Lite, JTAG and scan sit on the
south edge. The north edge has no signal pin.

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

The three clocks are asynchronous to one another, and the block assumes no
phase relation between them. None of them is divided inside the block.

Start-up
--------

The resets can be released in any order. After ``rst_n`` is released, the
core's apply-needed flag makes the fabric start an apply with the values
that the registers hold, the reset values after a fabric reset. ``enable``
resets to 1, so ``ro_ready`` rises once that apply is acknowledged, and
beats are then decoded with the reset weights.

Software then loads its calibration:

1. Read STATUS until core in reset, apply needed and apply pending are all
   0. A write to the weight or control registers while the automatic apply
   is pending gets an ERROR response.
2. Write CAL0 to CAL47, SPATIAL0, SPATIAL1 and CTRL.
3. Write apply to COMMAND, and read STATUS until apply pending is 0.

The readout controller should send no beat before step 3 has completed,
unless rounds decoded with the reset weights are acceptable.

A reset of one domain alone is handled inside the block (Decoder
specification, Clocks, resets and modes). After a core reset the fabric
applies its registers again without software. After a fabric reset the
core goes on with its own copy of the weights, and software loads the
registers again before its next apply, because they have returned to their
reset values.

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

Power
-----

The block has one supply, VDD and VSS, with no power switch or retention.
It has no power ring and takes its supply only from bumps over it.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - bump pitch
     - 50 um, 10 columns by 4 rows at the plan size
   * - bump centres
     - centred on the block; at the plan size x from 26.42 to 476.42 um and
       y from 10.04 to 160.04 um, from the block's lower left corner
   * - polarity
     - checkerboard, VDD at the lower left bump
   * - landing
     - 16 um pads on the block's M9 straps
   * - IR drop
     - the block's static drop at 1.25 times its burst-workload power is
       within 3% per rail, measured from the bumps; the package and the
       chip's bump supply are not included

The block's power at the burst workload has not been measured yet. It
counts each SRAM at 3 mW, which is an estimate.

Modes and test access
---------------------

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

In shift, ``test_mode`` bypasses the reset synchronizer, so ``rst_n``
controls the core reset directly. The chains, their clocks and the MBIST
sequence through the TAP are given in the decoder specification (Scan, and
Test). MBIST stops the readout input while it runs, and on exit the block
drops each patch's beats until its round number changes, as after a core
reset.

Limits and open items
---------------------

The block is not signed off. The following are open.

* No flow run has been made yet. The first synthesis, the floorplan, the
  power grid, timing at both corners, the IR maps of the eight tile
  placements, and the netlist simulations of scan shift and MBIST are
  still to come. The figures in this document are those of the plan.
* ``WINDOW_DEPTH`` is not yet chosen (Decoder specification, Sizing).
* The SRAM has only a typical timing view, so its paths and its power are
  estimates.
* Each SRAM lies in the notch of its tile. The sign-off compares macro
  bounding boxes and is likely to report each SRAM as overlapping its
  tile. The project's own check that every SRAM and its halo lie inside
  the notch stands for that item.
* The tile's abstract hides the tile's inner paths, so timing across both
  levels is checked by a flat run of the project's own on both netlists.
