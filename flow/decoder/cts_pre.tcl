# the tree builder would give the SRAMs a macro tree of their own, clocked well
# before their collars; their clock pins leave the clock net while it builds,
# and post_cts.tcl hangs each on the leaf net of its read register
source flow/decoder/floorplan_util.tcl
source flow/decoder/notch_cells.tcl

foreach sram [insts_of_master fakeram_256x64] {
  set clock_pin [$sram findITerm clk]
  if {[$clock_pin getNet] eq "NULL"} {
    error "[$sram getName]: clk is unconnected before the clock tree"
  }
  $clock_pin disconnect
  puts "[$sram getName]: clk detached for the clock tree"
}

# the platform's clock wire estimate is 51 ohm/um; the tree runs on M4 to M7
set_wire_rc -clock -layer M5

set_notch_cells FIRM

# The tree builder drops buffers over the tiles, where no row lies, and the
# channels and strips carry no rows (flow/decoder/keepout.tcl), so the nearest
# row can lie more than the legalizer's default reach (500 sites, 100 rows)
# away. The stage's own legalization after the tree takes no arguments, so a
# call without them gets the placement stage's reach.
if {[info commands decoder_detailed_placement] eq ""} {
  rename detailed_placement decoder_detailed_placement
  proc detailed_placement {args} {
    if {[llength $args] == 0} {
      set args $::env(DECODER_LEGALIZE_ARGS)
    }
    decoder_detailed_placement {*}$args
  }
}
