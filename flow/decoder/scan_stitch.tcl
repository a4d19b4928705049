# the top's scan flops form chains of one clock each, ordered by place: clk
# on scan ports 32 to 36, hclk on 37 to 39
source flow/decoder/scan_util.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set band [ord::microns_to_dbu 12]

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

foreach {root first count} {clk 32 5 hclk 37 3} {
  set flops {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[clock_root [$inst findITerm CLK]] ne $root} continue
    lassign [$inst getLocation] x y
    lappend flops [list [expr {$x / $band}] $y $inst]
  }
  set flops [lsort -integer -index 0 $flops]
  set total [llength $flops]
  for {set chain 0} {$chain < $count} {incr chain} {
    set start [expr {$chain * $total / $count}]
    set end [expr {($chain + 1) * $total / $count - 1}]

    # snake through the bands of the chain's span
    set ordered {}
    foreach entry [lrange $flops $start $end] {
      lassign $entry column y inst
      lappend ordered [list $column [expr {$column % 2 ? -$y : $y}] $inst]
    }
    set ordered [lsort -integer -index 1 $ordered]
    set ordered [lsort -integer -index 0 $ordered]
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

    set port [expr {$first + $chain}]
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
