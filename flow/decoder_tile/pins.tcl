set block [ord::get_db_block]
set die [$block getDieArea]
set die_left [ord::dbu_to_microns [$die xMin]]
set die_bottom [ord::dbu_to_microns [$die yMin]]
set notch_x [expr {[ord::dbu_to_microns [$die xMax]] - $::env(NOTCH_WIDTH)}]
set notch_y [expr {$die_bottom + $::env(NOTCH_HEIGHT)}]

proc ports {args} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $args {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
      }
    }
  }
  return [lsort -dictionary $names]
}

# spreads pins evenly from (x0, y0) to (x1, y1) on the layer's tracks,
# reaching into the tile
proc place_along {names layer_name x0 y0 x1 y1} {
  set depth 0.5
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set width [ord::dbu_to_microns [$layer getWidth]]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  set tracks [expr {$y0 == $y1 ? [$grid getGridX] : [$grid getGridY]}]
  set first [ord::dbu_to_microns [lindex $tracks 0]]
  set step [ord::dbu_to_microns [expr {[lindex $tracks 1] - [lindex $tracks 0]}]]
  set count [llength $names]
  set index 0
  foreach name $names {
    set fraction [expr {($index + 0.5) / $count}]
    set x [expr {$x0 + ($x1 - $x0) * $fraction}]
    set y [expr {$y0 + ($y1 - $y0) * $fraction}]
    if {$y0 == $y1} {
      set x [expr {$first + round(($x - $first) / $step) * $step}]
      place_pin -pin_name $name -layer $layer_name -location [list $x [expr {$y + $depth / 2}]] \
        -pin_size [list $width $depth]
    } else {
      set y [expr {$first + round(($y - $first) / $step) * $step}]
      place_pin -pin_name $name -layer $layer_name -location [list [expr {$x - $depth / 2}] $y] \
        -pin_size [list $depth $width]
    }
    # firm, or the pin placer of the place stage, which no longer sees the
    # floorplan's settings, moves them again
    [lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] setPlacementStatus FIRM
    incr index
  }
}

# clock and reset at the middle of the long edge, which faces the spine
set middle [expr {($die_left + $notch_x) / 2}]
place_along {clk rst_n} M3 [expr {$middle - 0.5}] $die_bottom [expr {$middle + 0.5}] $die_bottom

# test and configuration towards the west, the pair stream towards the east
place_along [ports scan_* test_mode cfg_* st_*] M3 [expr {$die_left + 2}] $die_bottom [expr {$middle - 2}] $die_bottom
place_along [ports pr_*] M3 [expr {$middle + 2}] $die_bottom [expr {$notch_x - 2}] $die_bottom

# weight load on the notch's inner edge, data bits rising with the SRAM's
place_along [concat [ports wl_data*] wl_last wl_valid wl_ready] M4 $notch_x [expr {$die_bottom + 2}] $notch_x [expr {$notch_y - 2}]
