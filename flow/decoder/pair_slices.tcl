# the global placer leaves every register slice of a pair stream beside its
# tile, since a chain of slices has the same wire length wherever its stages
# lie between the tile and the collector; each slice is moved in x to its share
# of that distance, and the collector's outlying cells, placed beside the old
# slices, are drawn back to within 40 um of its FIFO, before legalization
set block [ord::get_db_block]

proc mean_x {insts} {
  set sum 0
  foreach inst $insts {
    incr sum [lindex [$inst getLocation] 0]
  }
  return [expr {$sum / [llength $insts]}]
}

proc shift_x {inst x} {
  lassign [$inst getLocation] old y
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {max([$core xMin], min([$core xMax] - [[$inst getMaster] getWidth], $x))}]
  $inst setLocation $x $y
}

set slices {}
set fifo {}
set collector {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^g_pair\\?\[(\d+)\\?\]\.g_stage\\?\[(\d+)\\?\]\.u_slice/} $name -> pair stage]} {
    dict lappend slices "$pair $stage" $inst
  } elseif {[string match u_pair_collect/u_fifo/* $name]} {
    lappend fifo $inst
  } elseif {[string match u_pair_collect/* $name]} {
    lappend collector $inst
  }
}
if {![dict size $slices] || ![llength $fifo]} {
  error "no pair slices or no collector FIFO found"
}

set target [mean_x $fifo]
set reach [ord::microns_to_dbu 40]
set drawn 0
foreach inst $collector {
  set x [lindex [$inst getLocation] 0]
  if {abs($x - $target) > $reach} {
    shift_x $inst [expr {$x > $target ? $target + $reach : $target - $reach}]
    incr drawn
  }
}
puts "pair collector: FIFO at x [ord::dbu_to_microns $target], $drawn outlying cells drawn in"

set stages {}
foreach key [dict keys $slices] {
  dict incr stages [lindex $key 0]
}
foreach key [lsort -dictionary [dict keys $slices]] {
  lassign $key pair stage
  set insts [dict get $slices $key]
  set start [mean_x [dict get $slices "$pair 0"]]
  set x [expr {$start + $stage * ($target - $start) / [dict get $stages $pair]}]
  set offset [expr {$x - [mean_x $insts]}]
  foreach inst $insts {
    shift_x $inst [expr {[lindex [$inst getLocation] 0] + $offset}]
  }
  puts "pair $pair slice $stage: [llength $insts] cells to x [ord::dbu_to_microns $x]"
}
