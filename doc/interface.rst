Interface specification
=======================

This document gives what is seen at the ports and registers of the decoder
and of its tile. The behaviour behind them is in the decoder specification.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.25 ns
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``ro_valid``, ``ro_ready``
     - in, out
     - 1, 1
     - ``clk``
     - readout stream handshake
   * - ``ro_data``
     - in
     - 64
     - ``clk``
     - eight signed LLRs, lane ``i`` in ``[8i+7:8i]``
   * - ``ro_patch``
     - in
     - 2
     - ``clk``
     - patch of the beat
   * - ``ro_round``
     - in
     - 8
     - ``clk``
     - round number of the beat
   * - ``pr_valid``, ``pr_ready``
     - out, in
     - 1, 1
     - ``clk``
     - pair stream handshake
   * - ``pr_data``
     - out
     - 32
     - ``clk``
     - pair word
   * - ``hclk``
     - in
     - 1
     -
     - fabric clock, 5 ns
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - fabric reset, active low, released on an ``hclk`` edge
   * - ``hsel``, ``haddr[11:0]``, ``hwrite``, ``htrans[1:0]``, ``hsize[2:0]``,
       ``hready``, ``hwdata[31:0]``
     - in
     -
     - ``hclk``
     - AHB-Lite slave inputs
   * - ``hreadyout``, ``hresp``, ``hrdata[31:0]``
     - out
     -
     - ``hclk``
     - AHB-Lite slave outputs
   * - ``tck``, ``trst_n``, ``tms``, ``tdi``, ``tdo``
     - in, in, in, in, out
     - 1
     - ``tck``
     - JTAG; ``tdo`` changes on the falling edge of ``tck``
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     -
     - scan shift enable and test mode, 0 in function
   * - ``scan_in[39:0]``, ``scan_out[39:0]``
     - in, out
     - 40
     - ``clk``, ``hclk``
     - chains ``4t + c`` of tile ``t``; ``[36:32]`` core; ``[39:37]`` fabric

The optional AHB-Lite signals ``hburst``, ``hprot`` and ``hmastlock`` are
not ports. The slave takes every transfer of a burst as a transfer of its
own.

Tile ports
----------

Every tile port is registered inside the tile: inputs go straight to flops
and outputs come straight from flops. The one exception is ``pr_ready``,
which enables the pair FIFO's output register, because a registered ready
could not send a pair every cycle without repeating a word.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``clk``, ``rst_n``
     - in
     - 1
     - core clock and synchronous reset
   * - ``wl_valid``, ``wl_ready``
     - in, out
     - 1
     - weight load handshake
   * - ``wl_data``
     - in
     - 64
     - SRAM word, words 0 to 3 of one entry in order
   * - ``wl_last``
     - in
     - 1
     - marks word 3
   * - ``pr_valid``, ``pr_ready``, ``pr_data[31:0]``
     - out, in, out
     -
     - pair stream
   * - ``cfg_tile_id``
     - in
     - 3
     - tile number ``2p + t``, constant
   * - ``cfg_flush``
     - in
     - 1
     - retire the whole window
   * - ``st_busy``
     - out
     - 1
     - a round is running, or a flush is pending with rounds in the window
   * - ``st_overrun``
     - out
     - 1
     - one-cycle pulse at the end of an overrun grow phase
   * - ``scan_en``, ``test_mode``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, in, in, out
     -
     - scan

Ports during reset
------------------

A reset of one domain alone changes only the ports of that domain.

.. list-table::
   :header-rows: 1

   * - Reset
     - Ports
   * - ``rst_n`` low
     - ``ro_ready`` and ``pr_valid`` are 0 from the moment ``rst_n`` falls.
       ``ro_ready`` stays 0 after release until the apply that follows the
       reset is acknowledged. ``pr_ready`` and beats offered on ``ro_*``
       are ignored.
   * - ``hresetn`` low
     - From the first rising edge of ``hclk`` at which ``hresetn`` is low,
       ``hreadyout`` is 1 and ``hresp`` is OKAY. The weight and control
       registers clear on the second ``hclk`` edge after ``hresetn`` is
       sampled low. A transfer in the first cycle after
       release is accepted with no wait state: a write to one of these
       registers takes effect in place of the clear, and a read returns its
       reset value. The apply and snapshot requests clear at once, and
       STATUS shows them pending again only for a new command.
   * - ``trst_n`` low
     - ``tms`` and ``tdi`` are ignored and the TAP is held in
       Test-Logic-Reset.
   * - ``rst_n`` low with ``test_mode`` at 1
     - ``rst_n`` bypasses the reset synchronizer. ``ro_ready`` and
       ``pr_valid`` are 0 while ``rst_n`` is low, and the core takes the
       reset only at a rising edge of ``clk`` at which ``rst_n`` is low, so
       a pulse that spans no rising edge resets nothing. The synchronizer
       still sees such a pulse, so ``test_mode`` must stay at 1 for 16
       more ``clk`` cycles after ``rst_n`` rises.

Inside the tile, ``rst_n`` is synchronous. From the first rising edge of
``clk`` at which it is low, ``wl_ready``, ``pr_valid``, ``st_busy`` and
``st_overrun`` are 0.

Pair stream
-----------

Each tile's pairs reach ``pr_*`` in the order in which the tile made them.
When pairs of several tiles are waiting, the collector takes one pair a
cycle, from the tiles in cyclic order of tile number, starting with the tile
after the one it took last and passing over tiles with no pair waiting. It
makes its choice one cycle ahead and keeps it while its 16-entry FIFO is
full, so a tile whose pair arrives in that time waits for its next turn. A
waiting tile is therefore taken after at most seven pairs of other tiles,
and within eight cycles in which the FIFO has room. While ``pr_ready`` is
high and pairs are waiting, one pair leaves in every cycle.

For example, with pairs of tiles 1, 2 and 6 waiting and tile 5 taken last,
the next pairs come from tiles 6, 1, 2, 6, 1, 2 and so on, until a tile has
no more.

Register map
------------

Every register is 32 bits at a word address. Only word transfers
(``hsize`` = 2) are accepted. A transfer of another size, to an unmapped
address, or a write to a read-only register gets an ERROR response and has
no effect. Reads and writes have no wait states, except a write to COMMAND,
which takes one because whether it is an ERROR depends on its data. An ERROR
response takes two cycles, as AHB-Lite defines.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - ``0x000``
     - ID
     - RO
     - ``0x4E510001``
     - identification
   * - ``0x004``
     - CTRL
     - RW
     - ``0x00000001``
     - ``[0]`` enable, ``[1]`` flush
   * - ``0x008``
     - STATUS
     - RO
     - see fields
     - ``[0]`` apply pending, ``[1]`` apply needed (core flag, synchronized),
       ``[2]`` core in reset, ``[3]`` snapshot pending
   * - ``0x00C``
     - COMMAND
     - WO
     -
     - ``[0]`` apply, ``[1]`` snapshot; reads are an ERROR
   * - ``0x010``
     - SPATIAL0
     - RW
     - ``0x40404040``
     - spatial weights of tiles 0 to 3, tile ``j`` in ``[8j+7:8j]``
   * - ``0x014``
     - SPATIAL1
     - RW
     - ``0x40404040``
     - spatial weights of tiles 4 to 7
   * - ``0x020``
     - SNAP_ROUNDS
     - RO
     - 0
     - entries made valid, summed over the eight rings, since core reset
       (a complete round of one patch counts 2)
   * - ``0x024``
     - SNAP_ERRORS
     - RO
     - 0
     - ``[15:0]`` sequence errors, ``[31:16]`` incomplete rounds
   * - ``0x028``
     - SNAP_OVERRUN
     - RO
     - 0
     - ``[15:0]`` overrun rounds over all tiles
   * - ``0x02C``
     - SNAP_LATENCY
     - RO
     - 0
     - ``[15:0]`` largest weight-path latency in cycles
   * - ``0x030`` to ``0x03C``
     - SNAP_ROUND_CYCLES0 to 3
     - RO
     - 0
     - largest round time of tile ``2j`` in ``[15:0]`` and ``2j+1`` in
       ``[31:16]`` of word ``j``
   * - ``0x040``
     - SNAP_STATE
     - RO
     - 0
     - ``[0]`` flush busy, ``[1]`` enable in the shadow, ``[2]`` MBIST active
   * - ``0x044``
     - SNAP_PAIRS
     - RO
     - 0
     - pairs sent on ``pr_*`` since core reset
   * - ``0x100`` to ``0x1BC``
     - CAL0 to CAL47
     - RW
     - ``0xFFFFFFFF``
     - calibrated weights, index ``4k + j`` in ``[8j+7:8j]`` of word ``k``;
       index ``24(2p + t) + a``

A transfer is taken at a rising edge of ``hclk`` with ``hsel`` and
``hready`` high and ``htrans`` NONSEQ or SEQ. IDLE and BUSY transfers get
an OKAY response with no wait state and have no effect. Bits that the table
does not name read as 0, and writes to them are ignored. A write to COMMAND
with neither bit set gets OKAY and has no effect.

Counters saturate at their largest value. Snapshot registers show the core
status at the last completed snapshot and clear while the core is in reset.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - write to CTRL, SPATIAL or CAL while an apply is pending
     - ERROR, no effect
   * - apply command while an apply is pending
     - ERROR
   * - apply or snapshot command while the core is in reset
     - ERROR
   * - snapshot command while a snapshot is pending
     - ERROR
   * - read of a SNAP register while a snapshot is pending
     - the previous snapshot, because the SNAP registers are a copy in the
       fabric domain, loaded when the acknowledge arrives
   * - read of a SNAP register while the core is in reset
     - 0, because the copy clears while the core is in reset
   * - apply needed and no apply pending
     - the fabric starts an apply by itself
   * - apply needed while software writes CTRL, SPATIAL or CAL
     - a write that finds an apply pending in the first cycle of its data
       phase gets ERROR; a write whose data phase began earlier is made and
       is copied by that apply
   * - apply and snapshot in one write to COMMAND
     - both start, unless either would get ERROR alone, in which case the
       write gets ERROR and neither starts
   * - snapshot command while an apply is pending
     - accepted; the two handshakes are independent and may complete in
       either order
   * - apply against a round in progress
     - the core lowers ``ro_ready`` at the next round boundary of every
       patch and copies once the weight pipeline is empty
   * - status snapshot against a counter update in the same cycle
     - every status value is copied in one core cycle, and a counter
       updated in that cycle is copied with its value before the update.
       The update stays in the counter and is seen by the next snapshot, so
       no event is lost or counted twice. The cycle lies between the
       command's data phase and the acknowledge, so SNAP_PAIRS counts every
       pair taken on ``pr_*`` before the command and none taken after
       STATUS shows the snapshot complete
   * - pairs of several tiles waiting in the same cycle
     - taken one a cycle in cyclic order of tile number, as given under
       Pair stream
   * - snapshot against a flush in progress
     - flush busy reads 1 until every tile has paired every round accepted
       before the flush, so once it reads 0 the pairs of those rounds need
       no further input to leave
   * - SRAM write against read in one cycle
     - the write is made, the read waits a cycle
   * - MBIST entry against traffic
     - ``ro_ready`` falls, the collars switch when the weight path and tile
       loads are idle
   * - flush against input
     - rounds accepted before the copy are retired, later ones are kept in
       the ring and loaded after the flush
