# the fill step's checker takes a tile as its bounding box, so the collar
# cells in the notch rows overlap it; the fillers go in here, after detailed
# routing, with the tiles as cover cells, as in detailed placement
set tile_master [[ord::get_db] findMaster decoder_tile]
$tile_master setType COVER
filler_placement $::env(DECODER_FILL_CELLS)
# the rows one site wide that keep the legalizer's row grid have no rails
# (flow/decoder/keepout_grid.tcl), so the fillers placed in them come out
set block [ord::get_db_block]
set grid_rows {}
foreach row [$block getRows] {
  if {[string match keepout_grid_* [$row getName]]} {
    lappend grid_rows [$row getBBox]
  }
}
set removed 0
foreach inst [$block getInsts] {
  if {![string match FILLER* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  foreach row_box $grid_rows {
    if {[$box xMin] >= [$row_box xMin] && [$box xMax] <= [$row_box xMax] && [$box yMin] >= [$row_box yMin] && [$box yMax] <= [$row_box yMax]} {
      odb::dbInst_destroy $inst
      incr removed
      break
    }
  }
}
puts "route_fill: $removed fillers removed from the one-site grid rows"
check_placement
$tile_master setType BLOCK
