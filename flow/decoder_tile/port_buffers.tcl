# Port buffers beside their pins, ahead of the repair after global placement.
#
# The placer pulls each port buffer towards the logic that it serves, which
# left the pair stream's output buffers 50 to 110 um from their pins on the
# south edge, each driving that wire as the tile's boundary net. The tile's
# timing view then holds a resistive wire between its last cell and the pin,
# which it models with a lumped load: on K44 it read the hold of
# u_tile4/pr_data[30] into the pair slice 22 ps better than flat timing did.
# With the buffer at the pin, the long wire lies inside the tile, between two
# of its own cells, where the view is exact, and the repair that follows
# buffers it as it needs.
#
# Each port whose net has a single cell on it, a buffer, gets that buffer
# moved to the nearest place inside the L; detailed placement legalizes it.
# The clock port is left to the tree.
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set notch_x [expr {[$die xMax] - [ord::microns_to_dbu $::env(NOTCH_WIDTH)]}]
set notch_y [expr {[$die yMin] + [ord::microns_to_dbu $::env(NOTCH_HEIGHT)]}]
set margin [ord::microns_to_dbu 1.08]

set moved 0
set far 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] eq "clk"} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    continue
  }
  set inst [[lindex $iterms 0] getInst]
  set master [$inst getMaster]
  if {![string match BUF* [$master getName]]} {
    continue
  }
  set box [$bterm getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2}]
  set py [expr {([$box yMin] + [$box yMax]) / 2}]
  set width [$master getWidth]
  set height [$master getHeight]
  # the nearest lower-left corner inside the core
  set x [expr {min(max($px - $width / 2, [$core xMin]), [$core xMax] - $width)}]
  set y [expr {min(max($py - $height / 2, [$core yMin]), [$core yMax] - $height)}]
  # out of the notch: a pin on its west edge keeps its height, one on its
  # north edge its place along the edge
  if {$x + $width > $notch_x - $margin && $y < $notch_y + $margin} {
    if {abs($px - $notch_x) < abs($py - $notch_y)} {
      set x [expr {$notch_x - $margin - $width}]
    } else {
      set y [expr {$notch_y + $margin}]
    }
  }
  set location [$inst getLocation]
  set distance [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
  set far [expr {max($far, $distance)}]
  $inst setLocation $x $y
  incr moved
}
puts "port_buffers: $moved port buffers moved to their pins, the farthest by [format %.1f [ord::dbu_to_microns $far]] um"
if {$moved == 0} {
  error "port_buffers: no port buffer found"
}
