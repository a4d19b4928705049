source flow/decoder/floorplan_util.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

proc snap {value origin step} {
  return [expr {$origin + (($value - $origin + $step / 2) / $step) * $step}]
}

# tiles
set tiles [insts_of_master decoder_tile]
if {[llength $tiles] != 8} {
  error "expected 8 decoder_tile instances, found [llength $tiles]"
}
set master [[lindex $tiles 0] getMaster]
set tile_width [$master getWidth]
set tile_height [$master getHeight]
lassign [notch_box $master] notch_x0 notch_y0 notch_x1 notch_y1

# the upper row puts the notch at its lower right, facing the spine
if {$notch_y0 != 0} {
  error "the tile's notch must lie on its long edge at y = 0"
}
if {$notch_x1 == $tile_width} {
  set upper_orient R0
  set lower_orient MX
} else {
  set upper_orient MY
  set lower_orient R180
}

set channel [um $::env(TILE_CHANNEL)]
set spine [um $::env(SPINE_HEIGHT)]
set lower_y [snap [um $::env(EDGE_Y)] [$core yMin] $row_height]
set upper_y [snap [expr {$lower_y + $tile_height + $spine}] [$core yMin] $row_height]

# the tile's pins lie on its own tracks; the router finds no access to some
# of them unless the placed tile puts them on the top's tracks as well, so a
# tile moves by whole rows and sites until every signal pin is on a track
proc off_tracks {inst} {
  set block [ord::get_db_block]
  set off 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    set boxes {}
    foreach mpin [[$iterm getMTerm] getMPins] {
      lappend boxes {*}[$mpin getGeometry]
    }
    foreach box $boxes {
      set layer [$box getTechLayer]
      if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
      set grid [$block findTrackGrid $layer]
      if {$grid eq "NULL"} continue
      set placed [$iterm getBBox]
      if {[$layer getDirection] eq "HORIZONTAL"} {
        lassign [$grid getGridPatternY 0] origin count step
        set centre [expr {([$placed yMin] + [$placed yMax]) / 2}]
      } else {
        lassign [$grid getGridPatternX 0] origin count step
        set centre [expr {([$placed xMin] + [$placed xMax]) / 2}]
      }
      if {($centre - $origin) % $step != 0} {
        incr off
      }
      break
    }
  }
  return $off
}

proc place_on_tracks {inst x y site_width row_height} {
  foreach dy {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8} {
    foreach dx {0 1 -1 2 -2 3 -3} {
      $inst setLocation [expr {$x + $dx * $site_width}] [expr {$y + $dy * $row_height}]
      if {![off_tracks $inst]} {
        return
      }
    }
  }
  error "[$inst getName]: no place within eight rows and three sites puts its pins on the tracks"
}

foreach tile $tiles {
  set id [tile_id $tile]
  set column [expr {$id / 2}]
  set x [snap [expr {[um $::env(EDGE_X)] + $column * ($tile_width + $channel)}] [$core xMin] $site_width]
  if {$id % 2 == 0} {
    $tile setOrient $upper_orient
    place_on_tracks $tile $x $upper_y $site_width $row_height
  } else {
    $tile setOrient $lower_orient
    place_on_tracks $tile $x $lower_y $site_width $row_height
  }
  $tile setPlacementStatus FIRM
  puts "tile [$tile getName] id $id column $column [$tile getOrient] at [ord::dbu_to_microns [lindex [$tile getLocation] 0]] [ord::dbu_to_microns [lindex [$tile getLocation] 1]]"
}

# SRAMs in the notches, pin edge facing the tile across the collar
set halo [um $::env(SRAM_HALO)]
foreach tile $tiles {
  set id [tile_id $tile]
  set sram [sram_of_tile $tile]
  lassign [placed_notch $tile] x0 y0 x1 y1
  set sram_master [$sram getMaster]
  if {$x1 - $x0 < [$sram_master getWidth] + 2 * $halo || $y1 - $y0 < [$sram_master getHeight] + 2 * $halo} {
    error "[$tile getName]: the notch is too small for [$sram getName] and its halo"
  }
  set sram_x [expr {(($x1 - $halo - [$sram_master getWidth]) / $site_width) * $site_width}]
  set sram_y [expr {($y0 + $y1 - [$sram_master getHeight]) / 2}]
  $sram setOrient [expr {$id % 2 == 0 ? "R0" : "MX"}]
  $sram setLocation $sram_x $sram_y
  # the SRAM's pins are 24 nm squares on M4 at its west edge; with their
  # centres off the M4 tracks the detailed router left shorts against the
  # SRAM at dozens of them, so the SRAM moves by less than a track pitch until
  # every signal pin's centre lies on a track
  set m4_grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer M4]]
  lassign [$m4_grid getGridPatternY 0] m4_origin m4_count m4_step
  set first_pin ""
  foreach iterm [$sram getITerms] {
    if {[$iterm getSigType] eq "SIGNAL"} {
      set first_pin $iterm
      break
    }
  }
  set pin_box [$first_pin getBBox]
  set pin_centre [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set shift [expr {($m4_origin - $pin_centre) % $m4_step}]
  if {$shift > $m4_step / 2} {
    set shift [expr {$shift - $m4_step}]
  }
  set sram_y [expr {$sram_y + $shift}]
  $sram setLocation $sram_x $sram_y
  if {[off_tracks $sram]} {
    error "[$sram getName]: [off_tracks $sram] signal pins off the M4 tracks after a shift of $shift"
  }
  $sram setPlacementStatus FIRM

  # collar cells in the strip between the tile and the SRAM halo, four rows
  # short of the SRAM's ends, where the M5 straps over the notch stop
  set strip_x0 [expr {(($x0 + $site_width - 1) / $site_width) * $site_width}]
  set strip_x1 [expr {(($sram_x - $halo) / $site_width) * $site_width}]
  set strip_y0 [expr {[$core yMin] + (($sram_y - [$core yMin]) / $row_height + 5) * $row_height}]
  set strip_y1 [expr {[$core yMin] + (($sram_y + [$sram_master getHeight] - [$core yMin]) / $row_height - 4) * $row_height}]
  set region [odb::dbRegion_create $block notch_$id]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $strip_x0 $strip_y0 $strip_x1 $strip_y1
  set group [odb::dbGroup_create $region notch_$id]
  set path [collar_path $sram]
  set members 0
  foreach inst [$block getInsts] {
    if {[string first "$path/" [$inst getName]] == 0} {
      $group addInst $inst
      incr members
    }
  }
  puts "notch $id: [$sram getName] at [ord::dbu_to_microns $sram_x] [ord::dbu_to_microns $sram_y], collar $path ($members cells) in x [ord::dbu_to_microns $strip_x0] to [ord::dbu_to_microns $strip_x1]"
}
