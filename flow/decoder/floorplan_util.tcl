proc um {value} {
  return [ord::microns_to_dbu $value]
}

proc insts_of_master {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# the tile id is the constant on cfg_tile_id, read from the tie cells
proc tile_id {tile} {
  set id 0
  for {set bit 0} {$bit < 3} {incr bit} {
    set net [[$tile findITerm "cfg_tile_id\[$bit\]"] getNet]
    if {$net eq "NULL"} {
      error "[$tile getName]: cfg_tile_id\[$bit\] is unconnected"
    }
    set value ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [[$iterm getInst] getMaster]
        if {[string match TIEHI* [$driver getName]]} {
          set value 1
        } elseif {[string match TIELO* [$driver getName]]} {
          set value 0
        }
      }
    }
    if {$value eq ""} {
      error "[$tile getName]: cfg_tile_id\[$bit\] is not tied"
    }
    set id [expr {$id | ($value << $bit)}]
  }
  return $id
}

# the notch in master coordinates: the part of the bounding box that no OVERLAP
# shape covers
proc notch_box {master} {
  set shapes {}
  foreach box [$master getObstructions] {
    if {[[$box getTechLayer] getType] eq "OVERLAP"} {
      lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {![llength $shapes]} {
    error "[$master getName] has no OVERLAP shapes: read the technology LEF that defines OVERLAP"
  }
  set xs [list 0 [$master getWidth]]
  set ys [list 0 [$master getHeight]]
  foreach shape $shapes {
    lappend xs [lindex $shape 0] [lindex $shape 2]
    lappend ys [lindex $shape 1] [lindex $shape 3]
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  set notch {}
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set x [expr {([lindex $xs $i] + [lindex $xs [expr {$i + 1}]]) / 2}]
      set y [expr {([lindex $ys $j] + [lindex $ys [expr {$j + 1}]]) / 2}]
      set covered 0
      foreach shape $shapes {
        lassign $shape x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
          set covered 1
        }
      }
      if {!$covered} {
        set cell [list [lindex $xs $i] [lindex $ys $j] [lindex $xs [expr {$i + 1}]] [lindex $ys [expr {$j + 1}]]]
        if {![llength $notch]} {
          set notch $cell
        } else {
          set notch [list [expr {min([lindex $notch 0], [lindex $cell 0])}] [expr {min([lindex $notch 1], [lindex $cell 1])}] \
                          [expr {max([lindex $notch 2], [lindex $cell 2])}] [expr {max([lindex $notch 3], [lindex $cell 3])}]]
        }
      }
    }
  }
  return $notch
}

# the notch of a placed tile in die coordinates
proc placed_notch {tile} {
  set master [$tile getMaster]
  lassign [notch_box $master] x0 y0 x1 y1
  set width [$master getWidth]
  set height [$master getHeight]
  lassign [$tile getLocation] x y
  switch [$tile getOrient] {
    R0 { return [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]] }
    MX { return [list [expr {$x + $x0}] [expr {$y + $height - $y1}] [expr {$x + $x1}] [expr {$y + $height - $y0}]] }
    MY { return [list [expr {$x + $width - $x1}] [expr {$y + $y0}] [expr {$x + $width - $x0}] [expr {$y + $y1}]] }
    R180 { return [list [expr {$x + $width - $x1}] [expr {$y + $height - $y1}] [expr {$x + $width - $x0}] [expr {$y + $height - $y0}]] }
  }
  error "[$tile getName]: orientation [$tile getOrient] is not planned"
}

# the SRAM that feeds a tile: searched backwards from its weight-load data pin
proc sram_of_tile {tile} {
  set frontier [list [[$tile findITerm "wl_data\[0\]"] getNet]]
  set seen {}
  for {set depth 0} {$depth < 12 && [llength $frontier]} {incr depth} {
    set next {}
    foreach net $frontier {
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
          return $inst
        }
        foreach input [$inst getITerms] {
          if {[$input isInputSignal]} {
            lappend next [$input getNet]
          }
        }
      }
    }
    set frontier $next
  }
  error "[$tile getName]: no SRAM found behind wl_data"
}

# the collar of an SRAM: the hierarchy that drives most of its inputs, which
# must be an sram_collar instance by name
proc collar_path {sram} {
  set count {}
  foreach iterm [$sram getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach driver [[$iterm getNet] getITerms] {
      if {[$driver isOutputSignal]} {
        set path [join [lrange [split [[$driver getInst] getName] /] 0 end-1] /]
        dict incr count $path
      }
    }
  }
  set best ""
  set most 0
  dict for {path n} $count {
    if {$n > $most} {
      set best $path
      set most $n
    }
  }
  if {![string match -nocase *collar* $best]} {
    error "[$sram getName]: its inputs come from '$best', not from a collar"
  }
  return $best
}
