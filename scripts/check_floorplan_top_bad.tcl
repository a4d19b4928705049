# A bad input for scripts/check_floorplan_top.tcl: the database with one
# standard cell of the first tile's notch moved onto the middle of that
# tile's L. The check must fail on it.
# ODB=final.odb ODB_OUT=bad.odb openroad -exit -no_init scripts/check_floorplan_top_bad.tcl
source flow/decoder/floorplan_util.tcl
read_db $::env(ODB)
set block [ord::get_db_block]
set tile [lindex [insts_of_master decoder_tile] 0]
lassign [placed_notch $tile] nx0 ny0 nx1 ny1
set moved ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE" || [string match FILLER* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  if {[$box xMin] >= $nx0 && [$box xMax] <= $nx1 && [$box yMin] >= $ny0 && [$box yMax] <= $ny1} {
    set moved $inst
    break
  }
}
if {$moved eq ""} {
  error "no standard cell found in the notch of [$tile getName]"
}
set box [$tile getBBox]
lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
# the middle of the L's long arm: away from the notch in x
if {$nx0 == $x0} {
  set x [expr {($nx1 + $x1) / 2}]
} else {
  set x [expr {($x0 + $nx0) / 2}]
}
$moved setLocation $x [expr {($y0 + $y1) / 2}]
puts "moved [$moved getName] onto the L of [$tile getName]"
write_db $::env(ODB_OUT)
