# Fill for the top, used by the fill step after detailed routing and by the
# timing ECO. The fill step's checker takes a tile as its bounding box, so the
# collar cells in the notch rows overlap it; the fillers go in with the tiles
# as cover cells, as in detailed placement. The rows one site wide that keep
# the legalizer's row grid have no rails (flow/decoder/keepout_grid.tcl), so
# the fillers placed in them come out (all of them start at the core's west
# edge, so a filler is compared with them only when it starts there too).
proc decoder_fill {masters} {
  set tile_master [[ord::get_db] findMaster decoder_tile]
  $tile_master setType COVER
  filler_placement $masters
  set block [ord::get_db_block]
  set grid_rows [dict create]
  foreach row [$block getRows] {
    if {[string match keepout_grid_* [$row getName]]} {
      set row_box [$row getBBox]
      dict set grid_rows [$row_box xMin],[$row_box yMin] [$row_box xMax]
    }
  }
  set removed 0
  foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    if {![dict exists $grid_rows $x,$y]} continue
    if {![string match FILLER* [[$inst getMaster] getName]]} continue
    odb::dbInst_destroy $inst
    incr removed
  }
  puts "decoder_fill: $removed fillers removed from the one-site grid rows"
  check_placement
  $tile_master setType BLOCK
}
