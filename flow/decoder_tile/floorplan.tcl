set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set margin [expr {[$core xMin] - [$die xMin]}]

# notch at the lower right, where the spine and the neighbouring SRAM are
set notch_x [expr {[$die xMax] - [ord::microns_to_dbu $::env(NOTCH_WIDTH)]}]
set notch_y [expr {[$die yMin] + [ord::microns_to_dbu $::env(NOTCH_HEIGHT)]}]
set keepout_x [expr {$notch_x - $margin}]
set keepout_y [expr {$notch_y + $margin}]

# rows beside the notch end one core margin short of it
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $keepout_y || [$box xMax] <= $keepout_x} {
    continue
  }
  set site [$row getSite]
  set sites [expr {($keepout_x - [$box xMin]) / [$site getWidth]}]
  set name [$row getName]
  set orient [$row getOrient]
  set spacing [$row getSpacing]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site [$box xMin] [$box yMin] $orient HORIZONTAL $sites $spacing
}

# no cells in the notch or its margin
odb::dbBlockage_create $block $keepout_x [$die yMin] [$die xMax] $keepout_y

# the top routes the SRAM and its collar inside the notch
foreach name {M1 M2 M3 M4 M5 M6} {
  set layer [[ord::get_db_tech] findLayer $name]
  odb::dbObstruction_create $block $layer $notch_x [$die yMin] [$die xMax] $notch_y
}

puts "notch [ord::dbu_to_microns [expr {[$die xMax] - $notch_x}]] x [ord::dbu_to_microns [expr {$notch_y - [$die yMin]}]] um at the lower right"
