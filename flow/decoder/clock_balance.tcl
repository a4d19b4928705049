# arrivals in ps, at the slowest corner loaded; a tile's registers are taken
# at its pin's arrival plus the insertion delay of its timing view

proc clock_balance_mean {values} {
  if {![llength $values]} {
    return 0
  }
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# the largest max_clock_tree_path value of a timing view, in ps
proc clock_balance_insertion {liberty} {
  set file [open $liberty]
  set text [read $file]
  close $file
  set insertion ""
  foreach {all block} [regexp -all -inline {max_clock_tree_path;([^\}]*)\}} $text] {
    foreach value [regexp -all -inline {[-0-9.]+} [lindex [regexp -inline {values\s*\(([^)]*)\)} $block] 1]] {
      if {$insertion eq "" || $value > $insertion} {
        set insertion $value
      }
    }
  }
  if {$insertion eq ""} {
    error "clock_balance: no max_clock_tree_path in $liberty"
  }
  return $insertion
}

proc clock_balance_arrival {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival > 1e6} {
    return ""
  }
  return $arrival
}

# clock pins of the registers among the start or end points given
proc clock_balance_register_clocks {pins} {
  set clocks {}
  foreach pin $pins {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] eq "decoder_tile"} continue
    set clock [get_pins -quiet -of_objects $cell -filter "name == CLK"]
    if {$clock ne ""} {
      lappend clocks $clock
    }
  }
  return $clocks
}

# mean arrival of the top's own registers on the core clock
proc clock_balance_register_mean {} {
  set arrivals {}
  foreach clock [all_registers -clock [get_clocks clk] -clock_pins] {
    if {[get_property [get_cells -of_objects $clock] ref_name] in {fakeram_256x64 decoder_tile}} continue
    set arrival [clock_balance_arrival $clock]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  if {![llength $arrivals]} {
    error "clock_balance: no timed register on clk"
  }
  return [clock_balance_mean $arrivals]
}

# one line for each SRAM and each tile; returns a dict of the worst
# differences {sram ps tile ps}
proc clock_balance_report {{tile_liberty ""}} {
  if {$tile_liberty eq ""} {
    set tile_liberty $::env(TILE_SLOW_LIB)
  }
  set insertion [clock_balance_insertion $tile_liberty]
  set worst [dict create sram 0 tile 0]

  foreach sram [get_cells -filter "ref_name == fakeram_256x64" *] {
    set clock_pin [get_pins -of_objects $sram -filter "name == clk"]
    set inputs [get_pins -of_objects $sram -filter "direction == input && name != clk"]
    set outputs [get_pins -of_objects $sram -filter "direction == output"]
    set arrivals {}
    foreach clock [clock_balance_register_clocks [get_fanin -to $inputs -startpoints_only -flat]] {
      set arrival [clock_balance_arrival $clock]
      if {$arrival ne ""} {
        lappend arrivals $arrival
      }
    }
    set writes [llength $arrivals]
    foreach clock [clock_balance_register_clocks [get_fanout -from $outputs -endpoints_only -flat]] {
      set arrival [clock_balance_arrival $clock]
      if {$arrival ne ""} {
        lappend arrivals $arrival
      }
    }
    set sram_arrival [clock_balance_arrival $clock_pin]
    if {$sram_arrival eq "" || ![llength $arrivals]} {
      error "clock_balance: [get_full_name $sram] has no timed clock or no registers"
    }
    set mean [clock_balance_mean $arrivals]
    set difference [expr {$sram_arrival - $mean}]
    if {abs($difference) > abs([dict get $worst sram])} {
      dict set worst sram $difference
    }
    puts [format "clock_balance: %s clk %.1f ps, its %d write and %d read registers %.1f to %.1f (mean %.1f), difference %+.1f ps" \
      [get_full_name $sram] $sram_arrival $writes [expr {[llength $arrivals] - $writes}] \
      [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $mean $difference]
  }

  set register_mean [clock_balance_register_mean]
  foreach tile [get_cells -filter "ref_name == decoder_tile" *] {
    set clock_pin [get_pins -of_objects $tile -filter "name == clk"]
    set arrival [clock_balance_arrival $clock_pin]
    if {$arrival eq ""} {
      error "clock_balance: [get_full_name $tile] has no timed clock"
    }
    set difference [expr {$arrival + $insertion - $register_mean}]
    if {abs($difference) > abs([dict get $worst tile])} {
      dict set worst tile $difference
    }
    puts [format "clock_balance: %s clk %.1f ps, slew %.1f ps, registers at %.1f with %.1f ps of insertion, top registers' mean %.1f, difference %+.1f ps" \
      [get_full_name $tile] $arrival [get_property $clock_pin slew_max] [expr {$arrival + $insertion}] $insertion $register_mean $difference]
  }
  return $worst
}
