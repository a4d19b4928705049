read_db $::env(TILE_PICTURE_SOURCE)
set block [ord::get_db_block]

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Misc/Scale bar" visible true

# the routed picture shows the signal wires without the supply grid, and the
# placement picture the units in colour
set routed [info exists ::env(TILE_PICTURE_ROUTED)]
if {$routed} {
  gui::set_display_controls "Shape Types/Routing/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
}

# one colour for each window slot, then the pair unit, its FIFO and the control
set slots {}
foreach inst [$block getInsts] {
  if {[regexp {^u_mesh/g_slot\\\[(\d+)\\\]} [$inst getName] -> slot]} {
    dict set slots $slot 1
  }
}
set patterns {}
foreach slot [lsort -integer [dict keys $slots]] {
  lappend patterns "u_mesh/g_slot??$slot??.*"
}
lappend patterns u_pair/* u_pair_fifo/* u_ctrl/*
if {$routed} {
  set patterns {}
}
set colour 0
foreach pattern $patterns {
  select -name $pattern -type Inst -highlight $colour
  incr colour
}
gui::clear_selections

set die [$block getDieArea]
set area {}
foreach corner [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {
  lappend area [ord::dbu_to_microns $corner]
}
save_image -area $area -width 480 $::env(TILE_PICTURE)
exit
