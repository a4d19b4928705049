Tile clock tree
===============

The tree was built on the placed tile of the first placement by
``make tile-cts TILE_CORES=8``, from the clock pin at the middle of the long
edge. This is the first build, whose synthesis still recoded state
registers (see the rebuild record). The trial with the stock settings had a BUFx24 tree with about 245 ps of
insertion delay at SS, estimated at the platform's 51 ohm/um for clock wires.
The tree now uses BUFx12 buffers, and the tree and the repair after it
estimate clock wires at M5's resistance (``set_wire_rc -clock -layer M5``,
19 ohm/um), since the global router puts the clock on M4 to M6. The leaf
clusters hold up to 24 registers within 20 um. The builder reported:

.. code-block:: text

   [INFO CTS-0029]  Register sinks will be clustered in groups of up to 24 and with maximum cluster diameter of 20.0 um.
   [INFO CTS-0018]     Created 176 clock buffers.
   [INFO CTS-0016]     Fanout distribution for the current clock = 6:3, 7:2, 8:2, 9:3, 10:2, 11:1, 12:1, 13:1, 16:1, 18:1, 20:1, 24:147..
   [INFO CTS-0100]  Leaf buffers 149
   [INFO CTS-0102]  Path depth 4 - 5

The post-tree hook (``flow/decoder_tile/post_cts.tcl``) sources the
constraints again with the tree built, so that the port budgets count from
the mean arrival, then repairs timing with 20 ps of setup and 20 ps of hold
margin and legalizes. Flat timing had shown the tile's hold 4 to 6 ps worse
than the tile alone, so the hold margin was raised from the trial's 10 ps.

.. code-block:: text

   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0046] Found 2414 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2661 hold buffers.

The flow leaves ``scan_en`` free, so most of these endpoints are scan inputs
fed straight from their neighbour's output. The trial, at 10 ps of margin,
inserted 591. The extra buffers cost 3.4% of cell area, which the 57% of the
L can take.

Figures
-------

Each corner was timed in a session of its own with the functional
constraints, placement parasitics and the M5 clock wire estimate.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
     - TT
   * - worst setup slack (ps)
     - +40.2
     - +333.1
     - +255.3
   * - setup TNS (ps)
     - 0
     - 0
     - 0
   * - worst hold slack (ps)
     - +45.4
     - +20.0
     - +30.3
   * - mean insertion delay (ps)
     - 222.8
     - 128.7
     -
   * - largest clock-pin slew (ps)
     - 33.4
     - 22.2
     - 25.7
   * - port registers, farthest from the mean (ps)
     - 12.4
     - 8.7
     -

The 819 registers on port paths lie within 12.4 ps of the mean arrival,
against sign-off's bound of 30 ps for ASAP7, and the clock-pin slew at
typical is 25.7 ps against 60 ps. The tree's largest skew between two registers is
48 ps at SS (``report_clock_skew``: 232.7 ps against 185.1 ps).
