# the chains of scan_stitch.tcl are stitched again once the tree is built,
# so that neighbours share a leaf buffer: a chain that wandered between the
# gated shadow registers, about 100 ps early, and the free ones asked for
# 11,000 hold buffers on its shift paths. Each clock gate's flops form one
# run, and each run goes out from the scan ports and back along its leaf
# clusters, so the chain still ends at its port.
set block [ord::get_db_block]

proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

# the scan input that a net reaches, through buffers
proc next_scan_input {net} {
  set frontier [list $net]
  for {set depth 0} {$depth < 8 && [llength $frontier]} {incr depth} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
          return $iterm
        }
        if {[is_buffer $inst] && ![string match scan_out_buffer_* [$inst getName]]} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set frontier $next
  }
  return ""
}

# the first clock gate above a clock pin, or the root
proc clock_domain {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
      return root
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return root
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set iterm [$driver findITerm A]
    if {$iterm eq "NULL"} {
      return root
    }
  }
  return root
}

proc port_x {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

proc centre_x {flops} {
  set sum 0
  foreach flop $flops {
    incr sum [lindex [$flop getLocation] 0]
  }
  return [expr {$sum / [llength $flops]}]
}

# out from the port and back, every other leaf cluster on the way out
proc out_and_back {clusters turn} {
  set ordered {}
  foreach side {west east} {
    set entries {}
    foreach flops $clusters {
      set x [centre_x $flops]
      if {($side eq "west") == ($x < $turn)} {
        lappend entries [list [expr {abs($x - $turn)}] $flops]
      }
    }
    set entries [lsort -integer -index 0 $entries]
    set back {}
    set outward 1
    foreach entry $entries {
      set direction [expr {($side eq "west") == $outward ? "-decreasing" : "-increasing"}]
      set sorted {}
      foreach flop [lindex $entry 1] {
        lappend sorted [list [lindex [$flop getLocation] 0] $flop]
      }
      set flops [lmap item [lsort -integer -index 0 $direction $sorted] {lindex $item 1}]
      if {$outward} {
        lappend ordered {*}$flops
      } else {
        set back [concat $flops $back]
      }
      set outward [expr {!$outward}]
    }
    lappend ordered {*}$back
  }
  return $ordered
}

# walks a chain from its scan input: the net of its first scan input, its
# flops in order and its tail
proc walk_chain {port} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$port\]"] getNet]
  set tail_buffer [$block findInst scan_out_buffer_$port]
  if {$tail_buffer eq "NULL"} {
    error "scan chain $port has no scan_out_buffer_$port"
  }
  set tail_net [[$tail_buffer findITerm A] getNet]
  set flops {}
  set first_input ""
  while {$net ne $tail_net} {
    set input [next_scan_input $net]
    if {$input eq ""} {
      error "scan chain $port breaks after [llength $flops] flops at net [$net getName]"
    }
    if {$first_input eq ""} {
      set first_input $input
    }
    set flop [$input getInst]
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
    if {[llength $flops] > 5000} {
      error "scan chain $port does not reach scan_out_buffer_$port"
    }
  }
  return [list [$first_input getNet] $flops]
}

proc centre_y {flops} {
  set sum 0
  foreach flop $flops {
    incr sum [lindex [$flop getLocation] 1]
  }
  return [expr {$sum / [llength $flops]}]
}

# The chains of one clock share out their flops again by whole leaf
# clusters, in bands by height as the placement's chains were, so that a
# leaf's flops sit in one chain and a chain changes leaf only between
# clusters. On K43 the chains cut the leaves at their band edges: 779 of the
# 8,548 hops went between flops on different leaves, and 576 hold buffers
# stood on them. Each chain keeps its ports and its tail, which is no
# synchronizer's first stage.
foreach {first count} {32 5 37 3} {
  set heads {}
  set tails {}
  set total 0
  set clusters {}
  for {set port $first} {$port < $first + $count} {incr port} {
    lassign [walk_chain $port] head flops
    lappend heads $head
    lappend tails [lindex $flops end]
    incr total [llength $flops]
    foreach flop [lrange $flops 0 end-1] {
      set clock [$flop findITerm CLK]
      dict lappend clusters [list [clock_domain $clock] [[$clock getNet] getName]] $flop
    }
  }

  set keyed {}
  dict for {key members} $clusters {
    lappend keyed [list [centre_y $members] $key]
  }
  set keyed [lsort -integer -index 0 $keyed]
  set shares {}
  set share [dict create]
  set taken 0
  set chain 0
  foreach entry $keyed {
    set key [lindex $entry 1]
    set members [dict get $clusters $key]
    # a cluster goes to the next chain once this one holds its share
    set target [expr {($chain + 1) * ($total - $count) / $count}]
    if {$chain < $count - 1 && $taken > 0 && $taken + [llength $members] / 2 > $target} {
      lappend shares $share
      set share [dict create]
      incr chain
    }
    dict set share $key $members
    incr taken [llength $members]
  }
  lappend shares $share
  while {[llength $shares] < $count} {
    lappend shares [dict create]
  }

  for {set index 0} {$index < $count} {incr index} {
    set port [expr {$first + $index}]
    set domains {}
    dict for {key members} [lindex $shares $index] {
      dict lappend domains [lindex $key 0] $members
    }
    set turn [port_x "scan_out\[$port\]"]
    set ordered {}
    foreach domain [lsort [dict keys $domains]] {
      lappend ordered {*}[out_and_back [dict get $domains $domain] $turn]
    }
    lappend ordered [lindex $tails $index]

    set previous [lindex $heads $index]
    foreach flop $ordered {
      set input [$flop findITerm SI]
      $input disconnect
      $input connect $previous
      set previous [[$flop findITerm QN] getNet]
    }
    puts "scan chain $port: [llength $ordered] flops in [dict size [lindex $shares $index]] leaf clusters under [dict size $domains] clock domains"
  }
}

# buffers left driving nothing once their scan input moved
set count 0
while {1} {
  set unloaded {}
  foreach inst [$block getInsts] {
    if {![is_buffer $inst]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || ([llength [$output getITerms]] == 1 && ![llength [$output getBTerms]])} {
      lappend unloaded $inst $output
    }
  }
  if {![llength $unloaded]} break
  foreach {inst output} $unloaded {
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
    incr count
  }
}
puts "scan restitch: $count unloaded buffers removed"
