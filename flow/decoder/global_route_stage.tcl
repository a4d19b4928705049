# Hook ahead of the flow's global route stage (PRE_GLOBAL_ROUTE_TCL).
source flow/decoder/global_route_pre.tcl

# margins of the repairs of design from here on (config.mk)
set ::env(SLEW_MARGIN) $::env(DECODER_REPAIR_MARGIN)
set ::env(CAP_MARGIN) $::env(DECODER_REPAIR_MARGIN)

# the clock nets take the upper layers, whose resistance is 12 to 20 ohm/um
# against 36 to 46 on M2 and M3; the tree was built for M5 wires
# (flow/decoder/cts_pre.tcl).
# The global router copies a block's obstruction on the layer just under its
# top layer onto the top layer, so with M7 on top it gave no M7 over any tile,
# whose obstructions reach M6. It gets M8 as its top layer at no capacity
# instead, so signals still end on M7. The detailed router reads its layers
# from the same setting, and flow/decoder/global_route_post.tcl sets M7 back
# before the database is written.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-M8 -clock M4-M8
set_global_routing_layer_adjustment M8 1.0

# The stage repairs design and timing with the global route's parasitics and
# legalizes after each repair with detailed_placement and no arguments. The
# legalizer takes a tile as its bounding box, notch included, and would move
# the collar cells out of the notch rows, and a buffer dropped over a tile
# lies beyond its default reach: here the tiles are cover cells while it
# runs, as after the clock tree (flow/decoder/post_cts.tcl), and it gets the
# placement stage's reach.
if {[info commands decoder_grt_detailed_placement] eq ""} {
  rename detailed_placement decoder_grt_detailed_placement
  proc detailed_placement {args} {
    if {[llength $args] == 0} {
      set args $::env(DECODER_LEGALIZE_ARGS)
    }
    set tile_master [[ord::get_db] findMaster decoder_tile]
    $tile_master setType COVER
    set failed [catch {decoder_grt_detailed_placement {*}$args} message]
    $tile_master setType BLOCK
    if {$failed} {
      error $message
    }
  }
}
