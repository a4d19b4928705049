# [ODB=placed.odb] [CONFIG=config.mk] openroad -exit -no_init scripts/check_floorplan_top.tcl
source flow/decoder/floorplan_util.tcl

set odb_file build/decoder/results/asap7/decoder/base/3_place.odb
if {[info exists ::env(ODB)]} {
  set odb_file $::env(ODB)
}
set config_file flow/decoder/config.mk
if {[info exists ::env(CONFIG)]} {
  set config_file $::env(CONFIG)
}
set passed 0
set failed 0

proc check {condition message} {
  if {[uplevel 1 [list expr $condition]]} {
    incr ::passed
  } else {
    incr ::failed
    puts "FAIL: $message"
  }
}

proc setting {name} {
  set file [open $::config_file]
  set text [read $file]
  close $file
  if {![regexp -line "^export $name\\s*\\??=\\s*(\\S+)" $text -> value]} {
    error "$name is not set in $::config_file"
  }
  return $value
}

# the collar that drives an SRAM's inputs, found through the buffers that
# timing repair puts between them (collar_path of floorplan_util.tcl reads
# the drivers as they are after placement)
proc collar_through_buffers {sram} {
  set count {}
  foreach iterm [$sram getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    for {set depth 0} {$depth < 12} {incr depth} {
      set driver ""
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
          set driver $candidate
        }
      }
      if {$driver eq ""} break
      set inst [$driver getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} {
        dict incr count [join [lrange [split [$inst getName] /] 0 end-1] /]
        break
      }
      set net [[$inst findITerm A] getNet]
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

proc microns {value} {
  return [format %.2f [ord::dbu_to_microns $value]]
}

proc run_checks {} {
  read_db $::odb_file
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set spine_limit [um 12]

  # tiles: two rows of four, the lower row mirrored about the x axis
  set tiles [insts_of_master decoder_tile]
  check {[llength $tiles] == 8} "[llength $tiles] decoder_tile instances, not 8"
  set upper {}
  set lower {}
  foreach tile $tiles {
    set id [tile_id $tile]
    if {$id % 2 == 0} {
      dict set upper [expr {$id / 2}] $tile
    } else {
      dict set lower [expr {$id / 2}] $tile
    }
  }
  check {[dict size $upper] == 4 && [dict size $lower] == 4} "tile ids do not give four X and four Z tiles"
  set mirror {R0 MX MY R180 MX R0 R180 MY}
  for {set column 0} {$column < 4} {incr column} {
    set x_tile [dict get $upper $column]
    set z_tile [dict get $lower $column]
    set x_box [$x_tile getBBox]
    set z_box [$z_tile getBBox]
    check {[$x_box xMin] == [$z_box xMin]} "column $column: X and Z tiles are not aligned"
    check {[$x_box yMin] > [$z_box yMax]} "column $column: the X tile is not above the Z tile"
    check {[dict get $mirror [$x_tile getOrient]] eq [$z_tile getOrient]} \
      "column $column: Z tile [$z_tile getOrient] is not the X tile [$x_tile getOrient] mirrored about x"
    check {[lindex [$x_tile getLocation] 1] == [lindex [[dict get $upper 0] getLocation] 1]} "column $column: the X tile is out of its row"
    check {[lindex [$z_tile getLocation] 1] == [lindex [[dict get $lower 0] getLocation] 1]} "column $column: the Z tile is out of its row"
    if {$column > 0} {
      foreach row [list $upper $lower] {
        set gap [expr {[[[dict get $row $column] getBBox] xMin] - [[[dict get $row [expr {$column - 1}]] getBBox] xMax]}]
        check {$gap > 0 && $gap <= $spine_limit} "channel left of column $column is [microns $gap] um (at most 12)"
      }
    }

    # notches face the spine, SRAM and halo inside, pin edge towards the tile
    foreach tile [list $x_tile $z_tile] facing [list bottom top] {
      lassign [placed_notch $tile] x0 y0 x1 y1
      set box [$tile getBBox]
      set name [$tile getName]
      if {$facing eq "bottom"} {
        check {$y0 == [$box yMin]} "$name: notch does not face the spine"
      } else {
        check {$y1 == [$box yMax]} "$name: notch does not face the spine"
      }
      set sram [sram_of_tile $tile]
      set sram_box [$sram getBBox]
      set halo [um 2]
      check {[$sram_box xMin] - $halo >= $x0 && [$sram_box xMax] + $halo <= $x1 && [$sram_box yMin] - $halo >= $y0 && [$sram_box yMax] + $halo <= $y1} \
        "$name: [$sram getName] and its 2 um halo are not inside the notch"
      set pins_west [expr {[$sram getOrient] in {R0 MX}}]
      set tile_west [expr {$x0 == [$box xMin] ? 0 : 1}]
      check {$pins_west == $tile_west} "$name: [$sram getName] ([$sram getOrient]) turns its pin edge away from the tile"
      set outside 0
      set path [collar_through_buffers $sram]
      foreach inst [$block getInsts] {
        if {[string first "$path/" [$inst getName]] != 0} continue
        # repair buffers take the collar's name but join no region
        if {[$inst getGroup] eq "NULL" && [string match BUF* [[$inst getMaster] getName]]} continue
        set cell [$inst getBBox]
        if {[$cell xMin] < $x0 || [$cell xMax] > [$sram_box xMin] - $halo || [$cell yMin] < $y0 || [$cell yMax] > $y1} {
          incr outside
        }
      }
      check {$outside == 0} "$name: $outside cells of $path lie outside the notch's collar strip"
    }
  }

  # nothing but the tile itself lies over a tile's L: every other instance
  # that meets a tile's bounding box lies inside that tile's notch (the
  # placement legality check of the sign-off command compares bounding boxes)
  set tile_boxes {}
  foreach tile $tiles {
    set box [$tile getBBox]
    lappend tile_boxes [list $tile [$box xMin] [$box yMin] [$box xMax] [$box yMax] [placed_notch $tile]]
  }
  set in_notch 0
  set over_l 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "decoder_tile" || ![$inst isPlaced]} continue
    set cell [$inst getBBox]
    set cx0 [$cell xMin]
    set cy0 [$cell yMin]
    set cx1 [$cell xMax]
    set cy1 [$cell yMax]
    foreach entry $tile_boxes {
      lassign $entry tile tx0 ty0 tx1 ty1 notch
      if {$cx1 <= $tx0 || $cx0 >= $tx1 || $cy1 <= $ty0 || $cy0 >= $ty1} continue
      lassign $notch nx0 ny0 nx1 ny1
      if {$cx0 >= $nx0 && $cx1 <= $nx1 && $cy0 >= $ny0 && $cy1 <= $ny1} {
        incr in_notch
      } else {
        incr over_l
        if {$over_l <= 10} {
          puts "FAIL: [$inst getName] ([[$inst getMaster] getName]) at ([microns $cx0], [microns $cy0]) lies over the L of [$tile getName]"
        }
      }
    }
  }
  check {$over_l == 0} "$over_l instances lie over a tile's L"
  check {$in_notch > 0} "no instance found in any notch"
  puts "notches: $in_notch instances inside the tiles' notches, $over_l over an L"

  # ports by edge
  set width [$die xMax]
  set sides {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set pin [lindex [$bterm getBPins] 0]
    if {$pin eq ""} {
      check 0 "$name has no pin"
      continue
    }
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {[$box xMin] <= [$die xMin]} {
      set side west
    } elseif {[$box xMax] >= [$die xMax]} {
      set side east
    } elseif {[$box yMin] <= [$die yMin]} {
      set side south
    } else {
      set side north
    }
    switch -glob $name {
      clk - rst_n - ro_* { set want west }
      pr_* { set want east }
      h* { set want south; check {$x < $width / 2} "$name is not in the south edge's west half" }
      tck - trst_n - tms - tdi - tdo { set want south; check {$x > $width / 3 && $x < 2 * $width / 3} "$name is not in the south edge's middle" }
      scan_* - test_mode { set want south }
      default { set want "" }
    }
    check {$want ne "" && $side eq $want} "$name is on the $side edge, not the ${want} edge"
  }

  # routing layers: signals to M7, M8 and M9 for power only
  check {[setting MAX_ROUTING_LAYER] eq "M7"} "MAX_ROUTING_LAYER is [setting MAX_ROUTING_LAYER], not M7"
  set tech [[ord::get_db] getTech]
  set m7_level [[$tech findLayer M7] getRoutingLevel]
  set decoder [odb::dbWireDecoder]
  set wired 0
  foreach net [$block getNets] {
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    if {!$supply} {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        # the decoder's opcodes: 0 to 3 start a path on a layer, 6 is a via
        # of the block and 7 one of the kit, 12 ends the wire
        $decoder begin $wire
        set highest 0
        set top ""
        for {set op [$decoder next]} {$op != 12} {set op [$decoder next]} {
          if {$op <= 3} {
            set layer [$decoder getLayer]
          } elseif {$op == 6} {
            set layer [[$decoder getVia] getTopLayer]
          } elseif {$op == 7} {
            set layer [[$decoder getTechVia] getTopLayer]
          } else {
            continue
          }
          if {[$layer getRoutingLevel] > $highest} {
            set highest [$layer getRoutingLevel]
            set top [$layer getName]
          }
        }
        check {$highest <= $m7_level} "signal net [$net getName] has a wire on $top"
        incr wired
      }
      foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
          foreach box [$pin getBoxes] {
            check {[[$box getTechLayer] getRoutingLevel] <= $m7_level} "port [$bterm getName] has a pin on [[$box getTechLayer] getName]"
          }
        }
      }
    }
  }
  puts "layers: $wired routed signal nets read"
  foreach layer {M8 M9} {
    set nets {}
    foreach net [$block getNets] {
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
            dict set nets [$net getName] [$net getSigType]
          }
        }
      }
    }
    check {[lsort [dict keys $nets]] eq {VDD VSS}} "$layer carries [lsort [dict keys $nets]], not VDD and VSS alone"
  }
}

if {[catch run_checks message]} {
  puts "FAIL: the check could not run: $message"
  exit 1
}
puts "floorplan checks: $passed passed, $failed failed"
exit [expr {$failed > 0}]
