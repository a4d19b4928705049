# Hold ECO by threshold-voltage swaps on the routed top: no cell moves and no
# wire changes. Each endpoint under the hold margin at either corner, with
# extracted parasitics, gets the data-path cell nearest to it that is not yet
# RVT swapped one flavour slower (SLVT to LVT, LVT to RVT), provided that the
# setup slack through that cell stays above a guard; rounds repeat until no
# endpoint is under the margin or no swap is left. The flavours of a cell
# share its footprint and pins, so the route stands; the fill is placed again,
# since the fill step matches each filler to its neighbours' implant.
#
# The timing ECO (flow/decoder/eco_timing.tcl) routes the whole netlist again
# after its buffers, and that route moves hold by up to 18 ps: on K40f it left
# +10.0 ps in its session before the route and -7.9 ps after it (13
# endpoints, all at SRAM 3's and 0's inputs), which another buffer round
# would only move again.
#
# Port registers are held within a share of the period of their clock's mean
# arrival at all its registers (sign-off's clocks check: 5% of the period on
# ASAP7, midway between early and late latency, at every corner). On K40f
# three port registers on one leaf arrived 62.7 ps before the mean at SS
# against 62.5. The stage first swaps the clock driver of each port register
# outside a target (the limit less a margin) one flavour slower where the
# register is early and one faster where it is late, and a second round
# swaps the driver above a swapped driver whose register is still outside;
# the hold swaps are then chosen on that result, so that they see the
# new clock arrivals. The first register of each scan chain counts as a port
# register, as in sign-off's func mode.
#
# Liberty's slew and capacitance limits: the same port session swaps the
# driver of each pin over a limit one flavour faster, which drives the same
# load with a sharper edge (K41 came out of the stage with 4 slew
# violations, which sign-off's electrical check counts). The hold session
# leaves those drivers alone, and takes back any of its own swaps that
# drives a pin over a limit.
#
# Sessions, each from a database read afresh (the extraction drops the
# detailed router's patches from the database in memory: a database written
# after it lost 15 MB, and an earlier ECO that wrote one had 32,993
# minimum-area misses on M2 at sign-off):
#   VT_MODE=port   extracts and times VT_IN, chooses the clock driver swaps
#                  for port registers and the driver swaps for slew and
#                  capacitance violations and writes them to VT_SWAPS
#   VT_MODE=plan   extracts and times VT_IN, chooses the swaps and writes
#                  them to VT_SWAPS ("instance master" a line)
#   VT_MODE=apply  reads VT_IN, swaps the masters listed in VT_SWAPS, places
#                  the fill again and writes VT_OUT; no timing, no extraction
#   VT_MODE=check  extracts and times VT_IN; fails on a setup miss and
#                  prints the hold and the port register skew that are left
#   VT_IN            routed database
#   VT_SWAPS         list of swaps
#   VT_OUT           database to write (apply), SPEF prefix (plan, check)
#   VT_HOLD_MARGIN   hold slack to reach, in ps
#   VT_SETUP_GUARD   least setup slack through a cell to swap it, in ps
#   VT_LEAF_SETUP_GUARD  least setup slack, read after the swap, of the
#                    registers on a leaf buffer swapped for hold, in ps
#   VT_ROUNDS        rounds at the most
#   VT_PORT_SKEW_PCT     sign-off's limit on port register skew, in percent
#                        of the clock's period
#   VT_PORT_SKEW_MARGIN  how far inside that limit the port mode aims, in ps
#   VT_KEEP          (plan) swap list of the port session: its instances
#                    are not swapped again
# openroad -exit -no_init flow/decoder/eco_vt_hold.tcl
foreach name {VT_MODE VT_IN VT_SWAPS VT_OUT VT_HOLD_MARGIN VT_SETUP_GUARD VT_LEAF_SETUP_GUARD VT_ROUNDS VT_PORT_SKEW_PCT VT_PORT_SKEW_MARGIN FLOW_HOME} {
  if {![info exists ::env($name)]} {
    error "eco_vt_hold: $name is not set"
  }
}
set mode $::env(VT_MODE)
if {$mode ni {port plan apply check}} {
  error "eco_vt_hold: VT_MODE is $mode, not port, plan, apply or check"
}

if {$mode eq "apply"} {
  read_db $::env(VT_IN)
  set block [ord::get_db_block]
  source flow/decoder/fill_util.tcl
  set file [open $::env(VT_SWAPS)]
  set swaps 0
  while {[gets $file line] >= 0} {
    if {[llength $line] != 2} {
      error "eco_vt_hold: unparsed line in $::env(VT_SWAPS): $line"
    }
    lassign $line name master_name
    set inst [$block findInst $name]
    set master [[ord::get_db] findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} {
      error "eco_vt_hold: no instance $name or master $master_name"
    }
    if {![$inst swapMaster $master]} {
      error "eco_vt_hold: $name cannot take $master_name"
    }
    incr swaps
  }
  close $file
  # fill again, with the masters that the fill step used
  set fill_masters {}
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match FILLER* $name]} {
      lappend fill_masters $name
      odb::dbInst_destroy $inst
    }
  }
  set fill_masters [lsort -unique $fill_masters]
  if {[llength $fill_masters] == 0} {
    error "eco_vt_hold: the database has no fill"
  }
  decoder_fill $fill_masters
  global_connect
  write_db $::env(VT_OUT)
  puts "eco_vt_hold: $swaps swaps applied, written to $::env(VT_OUT)"
  exit
}

set platform $::env(FLOW_HOME)/platforms/asap7
source flow/decoder/eco_util.tcl
eco_read_libraries $platform
read_db $::env(VT_IN)
set block [ord::get_db_block]

eco_extract_spef $platform $::env(VT_OUT).spef
set ::clock_tree_built 1
read_sdc flow/decoder/flow.sdc
set_propagated_clock [all_clocks]
# scan_en and test_mode stay free for hold, as in the flow after the tree
set_false_path -setup -from [get_ports {scan_en test_mode}]

# worst slack in ps (the timer keeps seconds)
proc vt_worst {min_max} {
  return [sta::time_sta_ui [sta::worst_slack_cmd $min_max]]
}
proc vt_report {label} {
  puts "eco_vt_hold $label: worst setup [format %.2f [vt_worst max]] ps, worst hold [format %.2f [vt_worst min]] ps"
}
vt_report before

# Port registers in func: those that a data input reaches, and those that
# start a path to an output; macros aside. Instance names in a dict. This
# session leaves scan_en and test_mode free for hold, where func holds them
# at 0, so the scan inputs, which then reach every scan flop, are left out
# here (the first version counted them, and so took out_data[5] of a pair
# slice, no port register in func, for the worst one).
proc vt_port_registers {} {
  set data_inputs {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in {scan_en test_mode} || [string match {scan_in*} $name]} continue
    if {![sta::is_clock [sta::get_port_pin $port]]} {
      lappend data_inputs $port
    }
  }
  set cells [dict create]
  foreach cell [concat [get_fanout -from $data_inputs -endpoints_only -only_cells -flat] \
                  [get_fanin -to [all_outputs] -startpoints_only -only_cells -flat]] {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst ne "NULL" && ![[$inst getMaster] isBlock]} {
      dict set cells [get_full_name $cell] 1
    }
  }
  # the first register of each scan chain: sign-off times the path from
  # scan_in to its scan input in func as well, where scan_en is held at 0,
  # and counts it as a port register (on the layout of commit 2716271,
  # g_memory[5].u_ring/stall_cycles[8], the first register of chain 32, was
  # 78 ps after the mean at SS and failed the check). The chain is followed
  # from the port through buffers and inverters to a register's scan input.
  set heads 0
  foreach name [vt_chain_heads] {
    if {![dict exists $cells $name]} {
      incr heads
    }
    dict set cells $name 1
  }
  if {[dict size $cells] == 0} {
    error "eco_vt_hold: no port register found"
  }
  puts "eco_vt_hold: [dict size $cells] port registers, $heads of them first registers of scan chains alone"
  return $cells
}

# names of the registers whose scan input a scan_in port drives through
# buffers and inverters alone
proc vt_chain_heads {} {
  set block [ord::get_db_block]
  set heads {}
  set ports 0
  foreach bterm [$block getBTerms] {
    if {![string match {scan_in*} [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
    incr ports
    set nets [list [$bterm getNet]]
    set seen [dict create]
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      if {[dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isSequential] && [$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
          # the timer's name, which the port registers' dict uses (the
          # database escapes the brackets)
          set cell [get_cells -quiet [$inst getName]]
          if {[llength $cell] != 1} {
            error "eco_vt_hold: the timer finds no cell [$inst getName]"
          }
          lappend heads [get_full_name $cell]
        } elseif {[regexp {^(BUF|INV|HB)} [$master getName]]} {
          set output [$inst findITerm Y]
          if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  if {$ports == 0} {
    error "eco_vt_hold: no scan_in port found"
  }
  return [lsort -unique $heads]
}

# Each port register's clock arrival against its clock's mean at every
# loaded corner, with the helper that the SDC sources for its port budgets
# (midway between early and late latency, clock gates and macros aside):
# a list of {clock corner deviation_ps pin limit_ps}, one entry a register
# and corner.
proc vt_port_skew {} {
  set port_cells [vt_port_registers]
  set entries {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    set limit [expr {$::env(VT_PORT_SKEW_PCT) / 100.0 * [[sta::find_clock $clock] period] * 1e12}]
    set sums [dict create]
    dict for {pin corners} $pins {
      dict for {corner seconds} $corners {
        dict lappend sums $corner $seconds
      }
    }
    dict for {corner values} $sums {
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      dict for {pin corners} $pins {
        if {![dict exists $port_cells [get_full_name [$pin instance]]]} continue
        set deviation [expr {([dict get $corners $corner] - $mean) * 1e12}]
        lappend entries [list $clock $corner $deviation $pin $limit]
      }
    }
  }
  if {[llength $entries] == 0} {
    error "eco_vt_hold: no port register has a clock arrival"
  }
  return $entries
}

# the worst port register for each clock and corner, and how many are over
# the limit
proc vt_port_report {label} {
  set worst [dict create]
  set over [dict create]
  foreach entry [vt_port_skew] {
    lassign $entry clock corner deviation pin limit
    set key [list $clock $corner]
    if {![dict exists $worst $key] || abs($deviation) > abs([lindex [dict get $worst $key] 0])} {
      dict set worst $key [list $deviation [get_full_name $pin] $limit]
    }
    dict incr over $key [expr {abs($deviation) > $limit}]
  }
  dict for {key value} $worst {
    lassign $value deviation name limit
    puts "eco_vt_hold $label: port skew [join $key { at }] [format %+.2f $deviation] ps at $name (limit [format %.1f $limit]), [dict get $over $key] over"
  }
}
vt_port_report before

# the pins over a Liberty slew or capacitance limit at any corner, from the
# timer's own report (one line a pin, ending in "(VIOLATED)"); the count
# that the timer gives is printed beside it, and a report that names no pin
# where the count is not zero fails the session
proc vt_limit_violators {label} {
  set slews [sta::max_slew_violation_count]
  set caps [sta::max_capacitance_violation_count]
  set file $::env(VT_OUT).$label.limits
  report_check_types -max_slew -max_capacitance -violators -max_count 100000 > $file
  set in [open $file]
  set pins {}
  while {[gets $in line] >= 0} {
    if {![string match {*(VIOLATED)*} $line]} continue
    set name [lindex $line 0]
    if {[llength [get_pins -quiet $name]] != 1 && [llength [get_ports -quiet $name]] != 1} {
      error "eco_vt_hold: unparsed line in $file: $line"
    }
    lappend pins $name
  }
  close $in
  set pins [lsort -unique $pins]
  puts "eco_vt_hold $label: $slews slew and $caps capacitance limit violations, at [llength $pins] pins: [lrange $pins 0 19]"
  if {$slews + $caps > 0 && [llength $pins] == 0} {
    error "eco_vt_hold: the timer counts $slews slew and $caps capacitance violations, and its report in $file names no pin"
  }
  return $pins
}

# the instance that drives a pin's or an output port's net, or "" where a
# port drives it
proc vt_net_driver {pin_name} {
  if {[llength [get_pins -quiet $pin_name]] == 1} {
    set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
    set net [$iterm getNet]
  } else {
    set net [[[ord::get_db_block] findBTerm $pin_name] getNet]
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  return ""
}

# the check: after swaps the planning session's own setup figure cannot be
# trusted (it printed -749 ps where a new session read +43.6 ps on the same
# database), so the stage judges its result in a session of its own. A swap
# must never cost setup; hold that is still short is left to sign-off, and
# printed.
if {$mode eq "check"} {
  set setup [vt_worst max]
  set hold [vt_worst min]
  # Liberty's slew and capacitance limits, at both corners: the stage
  # repairs none of them, and sign-off's electrical check judges them (the
  # timer's fanout count crashed here, in CheckFanouts, on K40f)
  vt_limit_violators check
  if {$hold < 0} {
    puts "eco_vt_hold: worst hold [format %.2f $hold] ps left"
    report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end
  }
  if {$setup < 0} {
    error "eco_vt_hold: worst setup [format %.2f $setup] ps"
  }
  exit
}

# the flavour of a master one step slower (step 1) or faster (step -1), or
# "" where there is none: SLVT (SL) is the fastest, then LVT (L), then RVT (R)
proc vt_flavour {master step} {
  if {![regexp {^(.*)_ASAP7_75t_(SL|R|L)$} [$master getName] -> base flavour]} {
    return ""
  }
  set order {SL L R}
  set at [expr {[lsearch -exact $order $flavour] + $step}]
  if {$at < 0 || $at >= [llength $order]} {
    return ""
  }
  set other [[ord::get_db] findMaster ${base}_ASAP7_75t_[lindex $order $at]]
  if {$other eq "NULL" || [$other getWidth] != [$master getWidth] || [$other getHeight] != [$master getHeight]} {
    return ""
  }
  return $other
}
proc vt_slower {master} {
  return [vt_flavour $master 1]
}

# write the chosen swaps (a dict of instance and master)
proc vt_write_swaps {chosen} {
  set file [open $::env(VT_SWAPS) w]
  dict for {name master} $chosen {
    puts $file [list $name $master]
  }
  close $file
  puts "eco_vt_hold: [dict size $chosen] swaps written to $::env(VT_SWAPS)"
}

# port mode: the clock driver of each port register outside the target, one
# flavour slower for an early register and faster for a late one; a driver
# whose port registers pull both ways is left
if {$mode eq "port"} {
  set directions [dict create]
  foreach entry [vt_port_skew] {
    lassign $entry clock corner deviation pin limit
    set target [expr {$limit - $::env(VT_PORT_SKEW_MARGIN)}]
    if {abs($deviation) <= $target} continue
    set net [[sta::sta_to_db_pin $pin] getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      puts "eco_vt_hold: port, [get_full_name $pin] at [format %+.2f $deviation] ps ($clock at $corner): no clock driver in the database"
      continue
    }
    set step [expr {$deviation < 0 ? 1 : -1}]
    dict set directions [$driver getName] $step [list [get_full_name $pin] $clock $corner $deviation]
  }
  set chosen [dict create]
  dict for {name steps} $directions {
    if {[dict size $steps] != 1} {
      puts "eco_vt_hold: port, $name drives port registers both early and late: left"
      continue
    }
    set step [lindex [dict keys $steps] 0]
    lassign [dict get $steps $step] pin_name clock corner deviation
    set master [[[ord::get_db_block] findInst $name] getMaster]
    set other [vt_flavour $master $step]
    if {$other eq ""} {
      puts "eco_vt_hold: port, $pin_name at [format %+.2f $deviation] ps ($clock at $corner): its driver $name ([$master getName]) has no [expr {$step > 0 ? "slower" : "faster"}] flavour"
      continue
    }
    dict set chosen $name [$other getName]
    puts "eco_vt_hold: port, $pin_name at [format %+.2f $deviation] ps ($clock at $corner): $name [$master getName] to [$other getName]"
  }
  # a second round on the swapped drivers: a register still outside the
  # target whose own driver has been swapped its way gets the driver of that
  # driver swapped one flavour the same way. One faster step of the leaf
  # buffer over g_memory[5].u_ring/stall_cycles[8] took 15.2 ps off its
  # arrival at SS, and of the buffer above it 8.1 ps more, against the
  # 15.6 ps by which the register was over the limit.
  set port_original [dict create]
  dict for {name master_name} $chosen {
    dict set port_original $name [[[[ord::get_db_block] findInst $name] getMaster] getName]
    replace_cell $name $master_name
  }
  set parents [dict create]
  foreach entry [vt_port_skew] {
    lassign $entry clock corner deviation pin limit
    set target [expr {$limit - $::env(VT_PORT_SKEW_MARGIN)}]
    if {abs($deviation) <= $target} continue
    set leaf ""
    foreach iterm [[[sta::sta_to_db_pin $pin] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set leaf [$iterm getInst]
      }
    }
    if {$leaf eq "" || ![dict exists $chosen [$leaf getName]]} continue
    set step [expr {$deviation < 0 ? 1 : -1}]
    if {![dict exists $directions [$leaf getName] $step]} continue
    set input [$leaf findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} continue
    foreach iterm [[$input getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set parents [[$iterm getInst] getName] $step [list [get_full_name $pin] $clock $corner $deviation]
      }
    }
  }
  dict for {name steps} $parents {
    if {[dict size $steps] != 1 || [dict exists $chosen $name]} {
      puts "eco_vt_hold: port, second round: $name left"
      continue
    }
    set step [lindex [dict keys $steps] 0]
    lassign [dict get $steps $step] pin_name clock corner deviation
    set master [[[ord::get_db_block] findInst $name] getMaster]
    set other [vt_flavour $master $step]
    if {$other eq ""} {
      puts "eco_vt_hold: port, second round, $pin_name at [format %+.2f $deviation] ps ($clock at $corner): $name ([$master getName]) has no other flavour"
      continue
    }
    dict set chosen $name [$other getName]
    dict set port_original $name [$master getName]
    replace_cell $name [$other getName]
    puts "eco_vt_hold: port, second round, $pin_name at [format %+.2f $deviation] ps ($clock at $corner): $name [$master getName] to [$other getName]"
  }
  vt_port_report second_round
  # the drivers of pins over a slew or capacitance limit, one flavour
  # faster; a port register's clock driver that the skew wants slower is
  # left as it is, and printed
  foreach pin_name [vt_limit_violators port] {
    set driver [vt_net_driver $pin_name]
    if {$driver eq ""} {
      puts "eco_vt_hold: limit, $pin_name: a port drives it"
      continue
    }
    set name [$driver getName]
    set master [$driver getMaster]
    if {[dict exists $port_original $name]} {
      set master [[ord::get_db] findMaster [dict get $port_original $name]]
    }
    if {[dict exists $chosen $name]} {
      set other [[ord::get_db] findMaster [dict get $chosen $name]]
      if {$other eq [vt_flavour $master -1]} continue
      puts "eco_vt_hold: limit, $pin_name: its driver $name is swapped slower for port skew: left"
      continue
    }
    set other [vt_flavour $master -1]
    if {$other eq ""} {
      puts "eco_vt_hold: limit, $pin_name: its driver $name ([$master getName]) has no faster flavour"
      continue
    }
    dict set chosen $name [$other getName]
    puts "eco_vt_hold: limit, $pin_name: $name [$master getName] to [$other getName]"
  }
  vt_write_swaps $chosen
  exit
}

# Where no data-path cell is left, the capturing register's leaf buffer goes
# one flavour faster, so that the leaf's registers are clocked a few ps
# earlier. K44 ended the stage at -1.05 ps on one SRAM ring register whose
# path was RVT throughout. The swap stands only where the worst hold of the
# whole design improves and every register on the leaf keeps its setup slack
# above VT_LEAF_SETUP_GUARD after the swap; otherwise it is taken back.
proc vt_leaf_swap {name endpoint slack round} {
  global chosen original
  set guard $::env(VT_LEAF_SETUP_GUARD)
  set inst [[ord::get_db_block] findInst $name]
  set from [[$inst getMaster] getName]
  set faster [vt_flavour [$inst getMaster] -1]
  if {$faster eq ""} {
    return 0
  }
  set before [vt_worst min]
  replace_cell $name [$faster getName]
  set after [vt_worst min]
  set setup ""
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {![$iterm isInputSignal] || ![[[$iterm getInst] getMaster] isSequential]} continue
    foreach data [[$iterm getInst] getITerms] {
      if {![$data isInputSignal] || [$data getNet] eq "NULL" || [[$data getMTerm] getName] in {CLK SE}} continue
      set value [get_property [get_pins [[$iterm getInst] getName]/[[$data getMTerm] getName]] slack_max]
      if {$value ne "" && ($setup eq "" || $value < $setup)} {
        set setup $value
      }
    }
  }
  if {$after <= $before || ($setup ne "" && $setup < $guard)} {
    replace_cell $name $from
    puts "eco_vt_hold: round $round, $endpoint at [format %.2f $slack] ps: leaf $name to [$faster getName] taken back (worst hold [format %.2f $before] to [format %.2f $after] ps, least setup on the leaf $setup ps)"
    return 0
  }
  if {![dict exists $original $name]} {
    dict set original $name $from
  }
  dict set chosen $name [$faster getName]
  puts "eco_vt_hold: round $round, $endpoint at [format %.2f $slack] ps: leaf $name $from to [$faster getName] (worst hold [format %.2f $before] to [format %.2f $after] ps, least setup on the leaf $setup ps)"
  return 1
}

set margin $::env(VT_HOLD_MARGIN)
set guard $::env(VT_SETUP_GUARD)
set swaps 0
set chosen [dict create]
set original [dict create]
# the port session's swaps stand
set keep [dict create]
if {[info exists ::env(VT_KEEP)]} {
  set file [open $::env(VT_KEEP)]
  while {[gets $file line] >= 0} {
    if {[llength $line] != 2} {
      error "eco_vt_hold: unparsed line in $::env(VT_KEEP): $line"
    }
    dict set keep [lindex $line 0] 1
  }
  close $file
  puts "eco_vt_hold: [dict size $keep] instances of the port session kept"
}
set limits_before [llength [vt_limit_violators plan_before]]
for {set round 1} {$round <= $::env(VT_ROUNDS)} {incr round} {
  set ends [find_timing_paths -path_delay min -slack_max $margin -group_path_count 1000 -endpoint_path_count 1]
  if {[llength $ends] == 0} break
  # a path end goes stale with the first swap, and with the first query of
  # setup slack, which searches again (reading one then stops the timer), so
  # each round first reads every path end: for each endpoint the data path's
  # cells that can be swapped, nearest the endpoint first. The path's pins
  # run from the endpoint back to the clock source; the walk stops at the
  # launching register.
  set paths {}
  foreach path_end $ends {
    set endpoint [get_full_name [get_property $path_end endpoint]]
    set slack [get_property $path_end slack]
    set drivers {}
    foreach pin [lrange [[$path_end path] pins] 1 end] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL"} break
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} break
      if {[$iterm isOutputSignal]} {
        lappend drivers [list [get_full_name $pin] [$inst getName]]
      }
      # the launching register is the last candidate: a slower flavour
      # delays its output to every path that it starts
      if {[$master isSequential]} break
    }
    # the buffer that clocks the capturing register
    set leaf ""
    set clock_iterm [[[sta::sta_to_db_pin [get_property $path_end endpoint]] getInst] findITerm CLK]
    if {$clock_iterm ne "NULL" && [$clock_iterm getNet] ne "NULL"} {
      foreach iterm [[$clock_iterm getNet] getITerms] {
        if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
          set leaf [[$iterm getInst] getName]
        }
      }
    }
    lappend paths [list $endpoint $slack $drivers $leaf]
  }
  set plan {}
  foreach entry $paths {
    lassign $entry endpoint slack drivers leaf
    set candidates {}
    foreach driver $drivers {
      lassign $driver pin_name name
      set inst [$block findInst $name]
      set master [$inst getMaster]
      if {[dict exists $keep $name]} continue
      set slower [vt_slower $master]
      if {$slower eq ""} continue
      set setup [get_property [get_pins $pin_name] slack_max]
      if {$setup < $guard} continue
      lappend candidates [list $name [$master getName] [$slower getName] $setup]
    }
    lappend plan [list $endpoint $slack $candidates $leaf]
  }
  set swapped_this_round [dict create]
  foreach entry $plan {
    lassign $entry endpoint slack candidates leaf
    set done 0
    foreach candidate $candidates {
      lassign $candidate name from to setup
      if {[dict exists $swapped_this_round $name]} {
        set done 1
        break
      }
      replace_cell $name $to
      if {![dict exists $original $name]} {
        dict set original $name $from
      }
      dict set swapped_this_round $name 1
      dict set chosen $name $to
      puts "eco_vt_hold: round $round, $endpoint at [format %.2f $slack] ps: $name $from to $to (setup through it [format %.1f $setup] ps)"
      incr swaps
      set done 1
      break
    }
    if {!$done && $leaf ne "" && ![dict exists $swapped_this_round $leaf] && ![dict exists $keep $leaf]} {
      set done [vt_leaf_swap $leaf $endpoint $slack $round]
      if {$done} {
        dict set swapped_this_round $leaf 1
        incr swaps
      }
    }
    if {!$done} {
      puts "eco_vt_hold: round $round, $endpoint at [format %.2f $slack] ps: no cell on its path left to swap"
    }
  }
  if {[dict size $swapped_this_round] == 0} break
}
puts "eco_vt_hold: $swaps cells swapped, worst hold in this session [format %.2f [vt_worst min]] ps"

# a hold swap that drives a pin over a slew or capacitance limit is taken
# back
foreach pin_name [vt_limit_violators plan_after] {
  set driver [vt_net_driver $pin_name]
  if {$driver eq ""} continue
  set name [$driver getName]
  if {![dict exists $chosen $name]} continue
  set from [[$driver getMaster] getName]
  set to [dict get $original $name]
  replace_cell $name $to
  dict unset chosen $name
  puts "eco_vt_hold: $name drives $pin_name over a limit: swap taken back ($from to $to)"
}
vt_limit_violators plan_end

vt_write_swaps $chosen
