# the top's scan flops form chains of one clock each, ordered by place: clk
# on scan ports 32 to 36, hclk on 37 to 39
source flow/decoder/scan_util.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# a flop whose D comes straight from a flop of another clock is a
# synchronizer's first stage, where no chain may end
proc first_stage {flop root} {
  set net [[$flop findITerm D] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[$iterm getInst] findITerm CLK] ne "NULL"} {
      if {[clock_root [[$iterm getInst] findITerm CLK]] ne $root} {
        return 1
      }
    }
  }
  return 0
}

proc port_x {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

# each chain takes a band of the clock's flops by y and runs out from its scan
# input and back, west of the ports and then east, taking every other flop on
# the way out and the rest on the way back, so that it ends next to its scan
# output; a chain that ended at the far side of its span drove its output over
# up to 600 um of wire
foreach {root first count} {clk 32 5 hclk 37 3} {
  set flops {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[clock_root [$inst findITerm CLK]] ne $root} continue
    lassign [$inst getLocation] x y
    lappend flops [list $x $y $inst]
  }
  set flops [lsort -integer -index 1 $flops]
  set total [llength $flops]
  for {set chain 0} {$chain < $count} {incr chain} {
    set port [expr {$first + $chain}]
    set turn [port_x "scan_out\[$port\]"]
    set band [lrange $flops [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]

    set west {}
    set east {}
    foreach entry $band {
      if {[lindex $entry 0] < $turn} {
        lappend west $entry
      } else {
        lappend east $entry
      }
    }
    set ordered {}
    foreach side [list $west $east] outward {-decreasing -increasing} {
      set side [lsort -integer -index 0 $outward $side]
      set back {}
      foreach {out in} $side {
        lappend ordered $out
        if {$in ne ""} {
          set back [linsert $back 0 $in]
        }
      }
      lappend ordered {*}$back
    }
    set chain_flops [lmap entry $ordered {lindex $entry 2}]
    set final [expr {[llength $chain_flops] - 1}]
    set last $final
    while {$last > 0 && [first_stage [lindex $chain_flops $last] $root]} {
      incr last -1
    }
    if {$last != $final} {
      set keeper [lindex $chain_flops $last]
      set chain_flops [concat [lreplace $chain_flops $last $last] [list $keeper]]
    }

    set previous [port_net "scan_in\[$port\]"]
    foreach flop $chain_flops {
      [$flop findITerm SI] connect $previous
      set previous [[$flop findITerm QN] getNet]
    }

    # the scan output loses its tie and takes the last flop through a buffer
    set out_net [port_net "scan_out\[$port\]"]
    foreach iterm [$out_net getITerms] {
      set tie [$iterm getInst]
      $iterm disconnect
      if {[string match TIE* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
      }
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$port"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    $buffer setLocation {*}[[lindex $chain_flops end] getLocation]
    $buffer setPlacementStatus PLACED
    puts "scan chain $port ($root): [llength $chain_flops] flops"
  }
}
