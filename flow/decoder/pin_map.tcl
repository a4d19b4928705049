set out $::env(VIEWS_DIR)
file mkdir $out
read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set ::dbu_per_micron [$block getDbUnitsPerMicron]
proc um {dbu} {
  format %.3f [expr {$dbu / double($::dbu_per_micron)}]
}

# signal pins, by edge and along it
set rows {}
set supplies {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    lappend supplies $bterm
    continue
  }
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if {![llength $boxes]} {
    error "pin_map: [$bterm getName] has no pin shape"
  }
  foreach box $boxes {
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    if {[$box xMin] == [$die xMin]} {
      set edge west
      set along $y
    } elseif {[$box xMax] == [$die xMax]} {
      set edge east
      set along $y
    } elseif {[$box yMin] == [$die yMin]} {
      set edge south
      set along $x
    } elseif {[$box yMax] == [$die yMax]} {
      set edge north
      set along $x
    } else {
      error "pin_map: [$bterm getName] at [um $x] [um $y] lies on no edge of the die"
    }
    lappend rows [list [lsearch {west north east south} $edge] $along [$bterm getName] \
      [string tolower [$bterm getIoType]] $edge [[$box getTechLayer] getName] [um $x] [um $y]]
  }
}
set file [open $out/decoder_pins.csv w]
puts $file "name,direction,edge,layer,x_um,y_um"
foreach row [lsort -integer -index 0 [lsort -real -index 1 [lsort -dictionary -index 2 $rows]]] {
  puts $file [join [lrange $row 2 end] ,]
}
close $file
puts "pin_map: [llength $rows] signal pins"

# bumps: bumps.tcl lands each bump on the M9 straps of its own net under its
# pad, as pin shapes cut to the pad's height. The pad's height gives the bump's
# y and size; the shapes under one pad lie within one pad width. The database
# keeps no bump centre in x, so the centres are taken on the floorplan's grid
# (the row pitch, centred on the die) and every landing must lie under its pad.
set landings {}
foreach bterm $supplies {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend landings [list [$bterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
if {![llength $landings]} {
  error "pin_map: the supply nets have no pin shapes, so no bump lands"
}
set bumps {}
foreach landing [lsort -index 0 [lsort -integer -index 2 [lsort -integer -index 1 $landings]]] {
  lassign $landing net x0 y0 x1 y1
  set size [expr {$y1 - $y0}]
  set last [lindex $bumps end]
  if {[llength $last] && [lindex $last 0] eq $net && [lindex $last 2] == $y0 && $x1 - [lindex $last 1] <= $size} {
    lset bumps end 3 [expr {max([lindex $last 3], $x1)}]
    lset bumps end 5 [expr {[lindex $last 5] + 1}]
  } else {
    lappend bumps [list $net $x0 $y0 $x1 $y1 1]
  }
}

set bottoms [lsort -integer -unique [lmap bump $bumps { lindex $bump 2 }]]
if {[llength $bottoms] < 2} {
  error "pin_map: bumps in [llength $bottoms] row, so no pitch"
}
set pitch [expr {[lindex $bottoms 1] - [lindex $bottoms 0]}]
set lengths {}
foreach y $bottoms {
  lappend lengths [llength [lsearch -all -integer -index 2 $bumps $y]]
}
if {[llength [lsort -unique $lengths]] != 1} {
  error "pin_map: bump rows of unequal length: $lengths"
}
set count [lindex $lengths 0]
set first_x [expr {([$die xMin] + [$die xMax] - ($count - 1) * $pitch) / 2.0}]

set file [open $out/decoder_bumps.csv w]
puts $file "net,x_um,y_um,size_um,straps"
set index 0
foreach bump [lsort -integer -index 2 [lsort -integer -index 1 $bumps]] {
  lassign $bump net x0 y0 x1 y1 straps
  set size [expr {$y1 - $y0}]
  set column [expr {$index % $count}]
  set x [expr {$first_x + $column * $pitch}]
  set y [expr {($y0 + $y1) / 2.0}]
  if {$x0 < $x - $size / 2.0 || $x1 > $x + $size / 2.0} {
    error "pin_map: $net landing [um $x0] to [um $x1] at y [um $y] is not under a pad centred at x [um $x]"
  }
  puts $file [join [list $net [um $x] [um $y] [um $size] $straps] ,]
  incr index
}
close $file
puts "pin_map: [llength $bumps] bumps in [llength $bottoms] rows of $count at [um $pitch] um"
