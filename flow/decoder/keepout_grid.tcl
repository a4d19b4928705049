# The legalizer and check_placement index rows by their height above the
# lowest row and stop on a height that has none (a vector range check), so
# every height that lost all its rows to flow/decoder/keepout.tcl gets a row
# one site wide at the west edge of the core, where no cell fits. The rows are
# made after the power grid, which would otherwise lay rails on them that no
# strap reaches (PDN-0179).
set block [ord::get_db_block]
set core [$block getCoreArea]
set reference ""
set present [dict create]
foreach row [$block getRows] {
  dict set present [[$row getBBox] yMin] 1
  if {$reference eq "" && ![string match notch_* [$row getName]]} {
    set reference $row
  }
}
if {$reference eq ""} {
  error "keepout_grid: no row outside the notches"
}
set site [$reference getSite]
set row_height [$site getHeight]
set reference_y [[$reference getBBox] yMin]
set reference_orient [$reference getOrient]
set flipped [dict get {R0 MX MX R0} $reference_orient]
set grid_rows 0
for {set y [$core yMin]} {$y + $row_height <= [$core yMax]} {incr y $row_height} {
  if {[dict exists $present $y]} continue
  set steps [expr {abs($y - $reference_y) / $row_height}]
  set orient [expr {$steps % 2 == 0 ? $reference_orient : $flipped}]
  odb::dbRow_create $block keepout_grid_$grid_rows $site [$core xMin] $y $orient HORIZONTAL 1 [$site getWidth]
  incr grid_rows
}
puts "keepout_grid: $grid_rows rows one site wide keep the row grid"
if {$grid_rows == 0} {
  error "keepout_grid: expected heights without rows after the keep-out"
}
