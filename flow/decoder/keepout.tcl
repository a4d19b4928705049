# No standard cell rows in the channels between tiles, at the die ends beside
# the tile rows, or in the strips between the tile rows and the die's north
# and south edges, so that every standard cell outside the notches lies in the
# spine. Only M7 crosses a tile, so a cell placed in a channel or strip
# reaches the spine through a channel or up to M7;
# the density probes (0.35 and 0.38) filled channels 1 and 2 with cells whose
# nets then overflowed them. Rows are removed rather than blocked: the global
# placer counts a placement blockage in the fixed area of every region, which
# leaves the notch regions a negative free area (GPL-0302, then GPL-0304).
# Sourced after the notch rows are made, which copy the orientation of the row
# at their height; flow/decoder/keepout_grid.tcl restores the row grid after
# the power grid is built.
source flow/decoder/floorplan_util.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set tiles [insts_of_master decoder_tile]
if {[llength $tiles] != 8} {
  error "keepout: expected 8 decoder_tile instances, found [llength $tiles]"
}
set tile_rows [dict create]
foreach tile $tiles {
  set box [$tile getBBox]
  dict lappend tile_rows [$box yMin] [list [$box xMin] [$box xMax] [$box yMax]]
}
if {[dict size $tile_rows] != 2} {
  error "keepout: expected two tile rows, found [dict size $tile_rows]"
}

# keep-out boxes: die ends and channels beside each tile row, and the strips
set ::keepouts {}
set bottoms [lsort -integer [dict keys $tile_rows]]
foreach y0 $bottoms {
  set boxes [lsort -integer -index 0 [dict get $tile_rows $y0]]
  set y1 [lindex $boxes 0 2]
  set previous [$core xMin]
  foreach box $boxes {
    lassign $box x0 x1
    lappend ::keepouts [list $previous $y0 $x0 $y1]
    set previous $x1
  }
  lappend ::keepouts [list $previous $y0 [$core xMax] $y1]
}
set upper_top [lindex [dict get $tile_rows [lindex $bottoms 1]] 0 2]
lappend ::keepouts [list [$core xMin] [$core yMin] [$core xMax] [lindex $bottoms 0]]
lappend ::keepouts [list [$core xMin] $upper_top [$core xMax] [$core yMax]]

proc inside_keepout {box} {
  foreach keepout $::keepouts {
    lassign $keepout x0 y0 x1 y1
    if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
      return 1
    }
  }
  return 0
}
proc overlaps_keepout {box} {
  foreach keepout $::keepouts {
    lassign $keepout x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      return 1
    }
  }
  return 0
}

set removed_rows 0
foreach row [$block getRows] {
  if {[string match notch_* [$row getName]]} continue
  set box [$row getBBox]
  if {[inside_keepout $box]} {
    odb::dbRow_destroy $row
    incr removed_rows
  } elseif {[overlaps_keepout $box]} {
    error "keepout: row [$row getName] overlaps a keep-out box without lying inside it"
  }
}
set removed_taps 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(TAP_CELL_NAME)} continue
  if {[string match notch_* [$inst getName]]} continue
  if {[inside_keepout [$inst getBBox]]} {
    odb::dbInst_destroy $inst
    incr removed_taps
  }
}

set spine_rows 0
foreach row [$block getRows] {
  if {![string match notch_* [$row getName]]} {
    incr spine_rows
  }
}
puts "keepout: removed $removed_rows rows and $removed_taps taps in the channels, die ends and strips; $spine_rows rows remain outside the notches"
if {$removed_rows == 0 || $spine_rows == 0} {
  error "keepout: expected rows both removed and kept"
}
