# the legalizer takes a tile as its bounding box, notch included, and would
# move the collar cells out of the notch rows; they are fixed while a stage
# legalizes with the tiles as blocks, and placed again afterwards
proc set_notch_cells {status} {
  set count 0
  foreach group [[ord::get_db_block] getGroups] {
    if {![string match notch_* [$group getName]]} continue
    foreach inst [$group getInsts] {
      $inst setPlacementStatus $status
      incr count
    }
  }
  puts "notch cells: $count $status"
}
