# tapcell cuts every row under a tile's bounding box, notch included; the
# notches get rows and taps of their own, in the orientation of the row at the
# same height
set block [ord::get_db_block]
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]

set orient_at {}
set row_site ""
foreach row [$block getRows] {
  dict set orient_at [[$row getBBox] yMin] [$row getOrient]
  set row_site [$row getSite]
}
set site_width [$row_site getWidth]
set row_height [$row_site getHeight]

foreach region [$block getRegions] {
  if {![string match notch_* [$region getName]]} continue
  foreach box [$region getBoundaries] {
    set sites [expr {([$box xMax] - [$box xMin]) / $site_width}]
    set count 0
    for {set y [$box yMin]} {$y + $row_height <= [$box yMax]} {incr y $row_height} {
      if {![dict exists $orient_at $y]} {
        error "no core row at y [ord::dbu_to_microns $y] to copy for [$region getName]"
      }
      set orient [dict get $orient_at $y]
      set name "[$region getName]_row_$count"
      odb::dbRow_create $block $name $row_site [$box xMin] $y $orient HORIZONTAL $sites $site_width
      set tap [odb::dbInst_create $block $tap_master "[$region getName]_tap_$count"]
      $tap setOrient $orient
      $tap setLocation [expr {[$box xMax] - [$tap_master getWidth]}] $y
      $tap setPlacementStatus LOCKED
      incr count
    }
    puts "[$region getName]: $count rows of $sites sites"
  }
}

source flow/decoder/keepout.tcl
