# Timing ECO on the routed top: registers on upper clock tree levels moved to
# a leaf, clock nets split where their register clock pins see too much slew, hold and setup repair with extracted parasitics, legalization of the new and resized cells only, an incremental
# global route of the nets that changed, and a detailed route of the patched
# netlist as a whole along the route stage's guides.
#   ECO_IN       routed database (5_route.odb, with fill)
#   ECO_OUT      database to write
#   ECO_THREADS  threads for the router
#   ECO_HOLD_MARGIN, ECO_SETUP_MARGIN   repair margins in ps
#   ECO_CLOCK_SLEW_LIMIT   clock pin slew in ps over which a clock net is split
# openroad -exit -no_init flow/decoder/eco_timing.tcl
foreach name {ECO_IN ECO_OUT ECO_THREADS ECO_HOLD_MARGIN ECO_SETUP_MARGIN ECO_CLOCK_SLEW_LIMIT} {
  if {![info exists ::env($name)]} {
    error "eco_timing: $name is not set"
  }
}
set platform $::env(FLOW_HOME)/platforms/asap7
source flow/decoder/eco_util.tcl
eco_read_libraries $platform
read_db $::env(ECO_IN)
set block [ord::get_db_block]
source flow/decoder/floorplan_util.tcl
source flow/decoder/notch_cells.tcl
source $platform/setRC.tcl
set_thread_count $::env(ECO_THREADS)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

proc eco_extract {} {
  eco_extract_spef $::env(FLOW_HOME)/platforms/asap7 $::env(ECO_OUT).spef
}
proc eco_report {label} {
  puts "eco_timing $label, both corners:"
  report_worst_slack -max -digits 2
  report_worst_slack -min -digits 2
}
eco_extract
# the port budgets count from the mean clock arrival, which the SDC takes
# when it is read: it is read once the wires are extracted
set ::clock_tree_built 1
read_sdc flow/decoder/flow.sdc
set_propagated_clock [all_clocks]
# scan_en and test_mode stay free for hold, as in the flow after the tree
set_false_path -setup -from [get_ports {scan_en test_mode}]
eco_report before

# every placed cell keeps its place; fill comes out and goes back at the end
# (with the masters that the fill step used)
set fill {}
set fill_masters {}
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    lappend fill $inst
    lappend fill_masters [[$inst getMaster] getName]
  }
}
set fill_masters [lsort -unique $fill_masters]
if {[llength $fill] == 0} {
  error "eco_timing: the database has no fill"
}
foreach inst $fill {
  odb::dbInst_destroy $inst
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

# the global router follows the repair: the nets that it changes or whose
# cells move get new guides, and every other net keeps the guides of the
# route stage, so that its topology, and the parasitics the repair was sized
# for, stay (a first version routed the whole netlist globally again, which
# moved the clock wires and left hold at -57.8 ps after a repair to +10 ps)
# M8 at no capacity on top, so that M7 crosses the tiles (global route stage)
set_routing_layers -signal M2-M8 -clock M4-M8
source flow/decoder/global_route_pre.tcl
set_global_routing_layer_adjustment M8 1.0
global_route -start_incremental
# clock nets whose register clock pins read more than the limit (in ps, at
# the slow corner, which reads within 3% of the typical one where the wire
# sets the slew) get a second driver (flow/decoder/clock_split.tcl); the
# limit stands under sign-off's 60 ps at TT
source flow/decoder/clock_split.tcl
# the tree stage's own splits hold the names that clock_split gives
# (clksplit_buf_N, clksplit_net_N): they take the prefix cts_ first, or the
# first new buffer is not created (K42's ECO stopped there)
set renamed 0
foreach inst [$block getInsts] {
  if {[string match clksplit_buf_* [$inst getName]]} {
    $inst rename cts_[$inst getName]
    incr renamed
  }
}
foreach net [$block getNets] {
  if {[string match clksplit_net_* [$net getName]]} {
    $net rename cts_[$net getName]
  }
}
puts "eco_timing: $renamed split buffers of the tree stage renamed"
puts "eco_timing: [clock_releaf] registers moved from upper tree levels to a leaf"
puts "eco_timing: [clock_split $::env(ECO_CLOCK_SLEW_LIMIT) 4] clock nets split"

# slew and capacitance with extracted wires: sign-off read 1,534 pins over
# the 320 ps slew limit on K40c, where the last repair of design had used
# the placement estimate; the margins cover the difference between this
# extraction and sign-off's
repair_design -slew_margin 20 -cap_margin 20 -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0 -verbose
# what the repair left, for the log
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format full_clock_expanded -digits 1

# repair_timing -hold leaves endpoints that it cannot mend from their driver
# (RSZ-0064): on K40c, scan hops from the shadow registers' gated clock to the
# snapshot registers' one, which the tree clocks about 70 ps later at FF.
# Those under the margin get a buffer on their own pin, one a round, until
# they meet it or the rounds run out; a port is left as it is and reported.
proc eco_hold_leftovers {cell margin rounds} {
  set added 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set ends [find_timing_paths -path_delay min -slack_max $margin -group_path_count 1000 -endpoint_path_count 1]
    if {[llength $ends] == 0} break
    foreach path_end $ends {
      set pin [get_property $path_end endpoint]
      set slack [get_property $path_end slack]
      set name [get_full_name $pin]
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL"} {
        puts "eco_hold_leftovers: round $round, port $name at $slack ps left as it is"
        continue
      }
      set box [$iterm getBBox]
      set loc [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
      puts "eco_hold_leftovers: round $round, $name at $slack ps"
      insert_buffer -buffer_cell $cell -load_pins [list $pin] -location $loc \
        -buffer_name eco_hold_$round -net_name eco_hold_net_$round
      incr added
    }
  }
  return $added
}
puts "eco_timing: [eco_hold_leftovers BUFx2_ASAP7_75t_R $::env(ECO_HOLD_MARGIN) 4] buffers on endpoints that the repair left"
report_worst_slack -min -digits 2
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence sizeup,swap,vt_swap -skip_last_gasp -verbose

# new cells are placed, resized ones keep their origin
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend changed $inst
  } elseif {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}
puts "eco_timing: [llength $changed] new or resized cells"
foreach inst $changed {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
set tile_master [[ord::get_db] findMaster decoder_tile]
$tile_master setType COVER
detailed_placement -max_displacement {100 90}
$tile_master setType BLOCK

# the incremental route may leave a little overflow where new cells went
# into full routing cells (on K40c's route: GRT-0116 without
# -allow_congestion, GRT-0115 with it; the stage writes no congestion report
# then, so the log's warning is the record); the detailed router resolves it
# or leaves markers, which fail the stage below
global_route -end_incremental -allow_congestion

# every signal wire is removed and the whole netlist routed again along its
# guides: on a routed database the detailed router routes every net along
# its guides anyway and meets the wires in place as obstacles (an ECO that
# kept them had 725,930 markers 30% into the first pass)
set removed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr removed
  }
}
puts "eco_timing: wires of $removed signal nets removed"
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc $::env(ECO_OUT).drc.rpt -droute_end_iter 64 -verbose 1

foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $before [$inst getName]]} {
    $inst setPlacementStatus [lindex [dict get $before [$inst getName]] 1]
  }
}
source flow/decoder/fill_util.tcl
decoder_fill $fill_masters
global_connect
# written before the extraction, which drops the router's patches (the
# first run wrote after it, and sign-off's routing check then found 32,993
# minimum-area misses on M2)
write_db $::env(ECO_OUT)

eco_extract
eco_report after
set file [open $::env(ECO_OUT).drc.rpt]
set left [regexp -all {violation type:} [read $file]]
close $file
puts "eco_timing: $left router markers after the ECO"
if {$left > 0} {
  error "eco_timing: $left router markers left; see $::env(ECO_OUT).drc.rpt"
}
