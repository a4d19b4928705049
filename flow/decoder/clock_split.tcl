# Clock nets whose register clock pins see too much slew are split in two: a
# copy of the net's driver (same master, every input on the same net) takes
# the part of those pins that lies farther from it and is placed at their
# centroid, and the driver moves to the centroid of the other half; the
# net's other loads stay. The
# copy is clocked as the driver is, so the split adds no stage to either
# half. Timing must be loaded with wires on the nets (extracted or
# estimated); the caller legalizes the new and moved cells (left PLACED) and
# routes the changed nets.
#
# On K40e the tree's level-3 hclk buffer drove 7 registers over 77 um and
# the shadow registers' leaves ran 120 um along the spine: sign-off read up
# to 115 ps of slew at their clock pins at TT, where the limit is 60 ps.
# The slew of such a net comes from its wire, and the slow corner read within
# 3% of the typical one on the same estimate.

# the clock pins of registers, clock gates and macros on a net: the pins
# whose slew sign-off holds to the limit (the tree's own buffers and dummy
# loads are not among them)
proc clock_split_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# the worst slew of those pins, in ps, at the loaded corners
proc clock_split_worst_slew {net} {
  set worst 0
  foreach iterm [clock_split_sinks $net] {
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq ""} continue
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

proc clock_split_centre {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
  }
  set count [llength $iterms]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# where to cut sinks sorted along one axis: the count of the lower part, at
# the cut whose wider part spans the least (the median for sinks spread
# evenly). A cut at the median left a register 82 um from the five others
# that stayed with their driver on the clean build of commit 96ac41e, and
# sign-off read 70.0 ps of slew at its clock pin at TT (limit 60).
proc clock_split_cut {keys} {
  set count [llength $keys]
  set best [expr {$count / 2}]
  set best_span ""
  for {set cut 1} {$cut < $count} {incr cut} {
    set low_span [expr {[lindex $keys [expr {$cut - 1}]] - [lindex $keys 0]}]
    set high_span [expr {[lindex $keys end] - [lindex $keys $cut]}]
    set span [expr {max($low_span, $high_span)}]
    if {$best_span eq "" || $span < $best_span} {
      set best_span $span
      set best $cut
    }
  }
  return $best
}

# splits every clock net whose worst sink slew exceeds limit_ps and that has
# at least min_sinks sinks; returns the number of nets split
proc clock_split {limit_ps min_sinks} {
  set block [ord::get_db_block]
  set candidates {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    set sinks [clock_split_sinks $net]
    if {$driver eq "" || [llength $sinks] < $min_sinks} continue
    set master [[$driver getInst] getMaster]
    if {![regexp {^(BUF|INV|CKINV|ICG)} [$master getName]]} continue
    set slew [clock_split_worst_slew $net]
    if {$slew > $limit_ps} {
      lappend candidates [list $net $driver $sinks $slew]
    }
  }
  set count 0
  foreach candidate $candidates {
    lassign $candidate net driver sinks slew
    set inst [$driver getInst]
    set master [$inst getMaster]
    # split across the longer side of the sinks' box (clock_split_cut)
    set xs {}
    set ys {}
    foreach iterm $sinks {
      set box [[$iterm getInst] getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set keyed {}
    foreach iterm $sinks x $xs y $ys {
      lappend keyed [list [expr {$span_x >= $span_y ? $x : $y}] $iterm]
    }
    set keyed [lsort -integer -index 0 $keyed]
    set half [clock_split_cut [lmap pair $keyed {lindex $pair 0}]]
    set low [lmap pair [lrange $keyed 0 [expr {$half - 1}]] {lindex $pair 1}]
    set high [lmap pair [lrange $keyed $half end] {lindex $pair 1}]
    set driver_box [$inst getBBox]
    set driver_x [expr {([$driver_box xMin] + [$driver_box xMax]) / 2}]
    set driver_y [expr {([$driver_box yMin] + [$driver_box yMax]) / 2}]
    lassign [clock_split_centre $low] low_x low_y
    lassign [clock_split_centre $high] high_x high_y
    if {abs($low_x - $driver_x) + abs($low_y - $driver_y) > abs($high_x - $driver_x) + abs($high_y - $driver_y)} {
      set moved $low
      set centre [list $low_x $low_y]
      set kept_centre [list $high_x $high_y]
    } else {
      set moved $high
      set centre [list $high_x $high_y]
      set kept_centre [list $low_x $low_y]
    }
    incr count
    set copy [odb::dbInst_create $block $master clksplit_buf_$count]
    set copy_net [odb::dbNet_create $block clksplit_net_$count]
    $copy_net setSigType CLOCK
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
      }
    }
    [$copy findITerm [[$driver getMTerm] getName]] connect $copy_net
    foreach iterm $moved {
      $iterm disconnect
      $iterm connect $copy_net
    }
    lassign $centre x y
    $copy setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $copy setPlacementStatus PLACED
    if {[$inst getGroup] ne "NULL"} {
      [$inst getGroup] addInst $copy
    }
    # the driver moves to the centroid of the half that it keeps: a driver
    # off to one side of its sinks (on K40e the hclk buffer stood 10 um east
    # of its easternmost register) would leave that half a long wire too
    lassign $kept_centre kept_x kept_y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$kept_x - [$master getWidth] / 2}] [expr {$kept_y - [$master getHeight] / 2}]
    puts "clock_split: [$net getName] ([format %.1f $slew] ps, [llength $sinks] sinks, driver [$inst getName] [$master getName]): [llength $moved] sinks to [$copy getName] at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]"
  }
  return $count
}

# Registers that the tree hung on a net of its own upper levels, beside the
# buffers of the level below, are clocked a buffer earlier than the rest: on
# K40f the port register u_pair_collect/u_fifo/store_q[10][8] sat on
# clknet_4_12__leaf_clk_regs with eight leaf buffers and arrived 95 ps before
# the port registers' mean at SS (limit 62.5 ps). Each such register moves to
# the output net of the nearest leaf buffer on the same net, one that itself
# drives registers. Returns the number of registers moved.
proc clock_releaf {} {
  set block [ord::get_db_block]
  set moved 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set registers {}
    set leaves {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential] && ![string match ICG* [$master getName]]} {
        lappend registers $iterm
      } elseif {[string match clkbuf_* [$inst getName]]} {
        set output [$inst findITerm Y]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        foreach load [[$output getNet] getITerms] {
          if {[$load isInputSignal] && [[[$load getInst] getMaster] isSequential]} {
            lappend leaves $inst
            break
          }
        }
      }
    }
    if {![llength $registers] || ![llength $leaves]} continue
    foreach iterm $registers {
      set box [[$iterm getInst] getBBox]
      set best ""
      foreach leaf $leaves {
        set leaf_box [$leaf getBBox]
        set distance [expr {abs([$leaf_box xMin] - [$box xMin]) + abs([$leaf_box yMin] - [$box yMin])}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $leaf]
        }
      }
      set leaf [lindex $best 1]
      set leaf_net [[$leaf findITerm Y] getNet]
      $iterm disconnect
      $iterm connect $leaf_net
      incr moved
      puts "clock_releaf: [[$iterm getInst] getName] from [$net getName] to [$leaf_net getName] ([ord::dbu_to_microns [lindex $best 0]] um)"
    }
  }
  return $moved
}
