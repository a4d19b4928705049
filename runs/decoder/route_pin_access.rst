Top global routing stopped at the tiles' pins
=============================================

Global routing of the clock tree database (clock tree record, fourth run)
stopped in the router's pin access, before any net was routed:

.. code-block:: text

   [INFO DRT-0165] Start pin access.
   [ERROR DRT-0073] No access point for u_tile0/wl_data[0] (decoder_tile).
   [ERROR DRT-0073] No access point for u_tile1/wl_data[0] (decoder_tile).
   Error: global_route.tcl, 121 DRT-0073

Cause
-----

The tile's signal pins are 24 nm stubs at the edge of its obstruction, on
M3 along the long edge and on M4 along the notch, so the router can reach
them only in their own layer. They lie on the tile's own tracks (M4: 12 nm
offset, 48 nm pitch). The floorplan put the tiles on the row grid alone:
the upper row at y = 105.03 um and the lower at 7.02 um, which puts every
M4 pin 6 nm off the top's M4 tracks. The router reaches most such pins off
the grid, but not all, and the errors name one instance of each group of
alike tiles (R0 and MX).

Probes on the same database, each a fresh ``pin_access``:

=================================================  ===================================
change                                             pins without access
=================================================  ===================================
none                                               ``wl_data[0]`` of tiles 0 and 1
via in pin allowed on M4                           the same, and ``rd_out[0]`` of
                                                   SRAMs 0 and 1
supply wires within 1 um removed                   the same
supply wires and cells within 3 um removed         the same
tiles 0 and 1 moved 24 nm east (M3 pins            ``cfg_flush`` of tiles 0 and 1,
off their tracks)                                  ``wl_data[0]`` of tiles 2 and 3
=================================================  ===================================

Fix
---

``floorplan.tcl`` now moves each tile by whole rows and sites from its
planned place until every signal pin lies on a track of its layer
(``off_tracks``, ``place_on_tracks``). On the synthesized netlist this
places the upper row at y = 105.84 um and the lower at 6.48 um (spine
31.32 um), with x unchanged, and all eight tiles report no pin off track.
The SRAMs stay centred in the notches, whose height leaves them no room,
and their pins remain off the M4 tracks as before, where the router had
found access.

Not done: the floorplan was not rebuilt, so the fix has not been through
pin access (a probe on the unplaced floorplan database was too slow and
was stopped), routing or ``scripts/check_floorplan_top.tcl``. The top has no
routed database, no GDS and no sign-off run.

Congestion
----------

A global route of the same database in a scratch session, without the
router's pin access and with congestion allowed (the platform's 0.25
adjustment on M2 to M7), did not reach zero overflow: it ran all 30 extra
iterations to remove overflow, began a second round of them, and was
stopped after about 60 minutes. It printed no overflow figure, and its
congestion map was not read.
