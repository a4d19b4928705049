read_db $::env(DECODER_PICTURE_SOURCE)
set block [ord::get_db_block]

# instances only: no power grid, no taps
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Scale bar" visible true

# the routed picture shows the signal wires too
if {[info exists ::env(DECODER_PICTURE_ROUTING)]} {
  gui::set_display_controls "Shape Types/Routing/*" visible true
  gui::set_display_controls "Layers/M8" visible false
  gui::set_display_controls "Layers/M9" visible false
  gui::set_display_controls "Layers/V7" visible false
  gui::set_display_controls "Layers/V8" visible false
}

# spine units, one colour each, west to east
set units {
  {u_readout_if/* u_weight_unit/*}
  {u_cfg_shadow/*}
  {u_ahb_regs/*}
  {*wbus*}
  {g_memory*u_ring/*}
  {g_memory*u_collar/*}
  {u_mbist_ctrl/* g_cluster*u_mbist_slice/* u_jtag_tap/*}
  {*pair*}
}
set colour 0
foreach patterns $units {
  foreach pattern $patterns {
    select -name $pattern -type Inst -highlight $colour
  }
  incr colour
}
gui::clear_selections

set die [$block getDieArea]
set area {}
foreach corner [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {
  lappend area [ord::dbu_to_microns $corner]
}
save_image -area $area -width $::env(DECODER_PICTURE_WIDTH) $::env(DECODER_PICTURE)
exit
