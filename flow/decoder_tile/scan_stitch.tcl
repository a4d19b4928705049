set block [ord::get_db_block]
set chains 4
set band [ord::microns_to_dbu 2.16]

# scan flops by location
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
  }
}
if {[llength $flops] < $chains} {
  utl::error FLW 2102 "[llength $flops] scan flops for $chains chains"
}
set flops [lsort -integer -index 0 $flops]

# each chain takes one stripe of the tile, up its west half in a serpentine
# of bands and down its east half, so that it starts and ends at the spine edge
proc serpentine {flops band upward} {
  set keyed {}
  foreach flop $flops {
    lassign $flop x y inst
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list [expr {$upward ? $row : -$row}] $along $inst]
  }
  set order {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend order [lindex $item 2]
  }
  return $order
}

set count [llength $flops]
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $count / $chains}]
  set last [expr {($chain + 1) * $count / $chains - 1}]
  set stripe [lrange $flops $first $last]
  set half [expr {[llength $stripe] / 2}]
  set order [concat [serpentine [lrange $stripe 0 [expr {$half - 1}]] $band 1] \
    [serpentine [lrange $stripe $half end] $band 0]]

  # scan_in to the first flop, each flop's QN to the next one's SI
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_chain_${chain}_[$inst getName]"]
      $output connect $net
    }
  }

  # the last flop drives scan_out through a buffer in place of its tie cell
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  foreach iterm [$port_net getITerms] {
    set tie [$iterm getInst]
    if {![string match TIE* [[$tie getMaster] getName]]} {
      utl::error FLW 2103 "scan_out\[$chain\] is driven by [$tie getName], not by a tie cell"
    }
    odb::dbInst_destroy $tie
  }
  set vt [lindex [split [[$inst getMaster] getName] _] end]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_$vt] "scan_out_buffer_$chain"]
  $buffer setLocation {*}[$inst getLocation]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  puts "scan chain $chain: [llength $order] flops"
}
