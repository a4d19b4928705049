set out $::env(TILE_ABSTRACT_DIR)
set view $::env(TILE_VIEW)
file mkdir $out

# the L outline: write_abstract_lef covers the whole bounding box, so its
# obstructions are cut back to the L and an OVERLAP outline is added
proc cut_to_l {rect notch_x notch_y} {
  lassign $rect x1 y1 x2 y2
  set parts {}
  if {$x1 < $notch_x} {
    lappend parts [list $x1 $y1 [expr {min($x2, $notch_x)}] $y2]
  }
  if {$x2 > $notch_x && $y2 > $notch_y} {
    lappend parts [list [expr {max($x1, $notch_x)}] [expr {max($y1, $notch_y)}] $x2 $y2]
  }
  return $parts
}

if {$view eq "lef"} {
  read_db $::env(TILE_SOURCE)
  set die [[ord::get_db_block] getDieArea]
  set width [ord::dbu_to_microns [$die xMax]]
  set height [ord::dbu_to_microns [$die yMax]]
  set notch_x [expr {$width - $::env(NOTCH_WIDTH)}]
  set notch_y $::env(NOTCH_HEIGHT)
  write_abstract_lef -bloat_occupied_layers $out/decoder_tile.full.lef

  set in [open $out/decoder_tile.full.lef]
  set lef [open $out/decoder_tile.lef w]
  set in_obstruction 0
  set layer ""
  while {[gets $in line] >= 0} {
    # the notch edge's M4 pins reach 0.5 um into the outline, which can put
    # their centre in a route cell wholly under the obstruction, where the
    # top's global router finds no capacity; only their outer 48 nm, still
    # covered by the obstruction behind it, is written as the pin
    regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer
    if {!$in_obstruction && $layer eq "M4" &&
        [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x1 y1 x2 y2] &&
        abs($x2 - $notch_x) < 0.0005} {
      puts $lef "${indent}RECT  [format %.3f [expr {$x2 - 0.048}]] $y1 $x2 $y2 ;"
      continue
    }
    if {[string trim $line] eq "OBS"} {
      set in_obstruction 1
    } elseif {$in_obstruction && [string trim $line] eq "END"} {
      set in_obstruction 0
      puts $lef $line
      # a separate block, so that a reader without the OVERLAP layer keeps the rest
      puts $lef "  OBS\n    LAYER OVERLAP ;"
      foreach part [cut_to_l [list 0 0 $width $height] $notch_x $notch_y] {
        puts $lef "     RECT  $part ;"
      }
      puts $lef "  END"
      continue
    }
    if {$in_obstruction && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x1 y1 x2 y2]} {
      foreach part [cut_to_l [list $x1 $y1 $x2 $y2] $notch_x $notch_y] {
        puts $lef "${indent}RECT  $part ;"
      }
      continue
    }
    puts $lef $line
  }
  close $in
  close $lef
  file delete $out/decoder_tile.full.lef
  exit
}

# timing views, one corner a session: with both loaded, the fast view gets the
# slow clock-to-output. The driving cell is left out, or its delay on the
# clock port enters every arc, and so are the output loads: write_timing_model
# adds the SDC's load to every index of an output's table, which on the tile
# of commit 0191ccb put 13 to 21 ps into each clock-to-output arc at FF and
# read the top's hold from the tile's outputs that much better than flat
# timing did.
set libraries [dict create slow SLOW_LIB_FILES fast FAST_LIB_FILES typical TC_NLDM_LIB_FILES]
define_corners $view
foreach lib $::env([dict get $libraries $view]) {
  read_liberty -corner $view $lib
}
read_db $::env(TILE_SOURCE)
# a placed tile has no extraction yet: CI's early views estimate its wires
if {[info exists ::env(TILE_SPEF)] && $::env(TILE_SPEF) ne ""} {
  read_spef $::env(TILE_SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

set in [open constraints/decoder_tile/func.sdc]
set sdc [open $out/views_$view.sdc w]
while {[gets $in line] >= 0} {
  if {![regexp {^\s*(set_driving_cell|set_load)\M} $line]} {
    puts $sdc $line
  }
}
close $in
close $sdc

# port budgets from the routed tree's mean arrival
set ::clock_tree_built 1
read_sdc $out/views_$view.sdc
set_propagated_clock [all_clocks]
write_timing_model -library_name decoder_tile_$view $out/decoder_tile_$view.lib
