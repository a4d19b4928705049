# Timing ECO on the routed top: hold and setup repair with extracted
# parasitics, then legalization of the new and resized cells only, and an
# incremental route of the nets that they touch.
#   ECO_IN       routed database (5_route.odb, with fill)
#   ECO_OUT      database to write
#   ECO_THREADS  threads for the router
#   ECO_HOLD_MARGIN, ECO_SETUP_MARGIN   repair margins in ps
# openroad -exit -no_init flow/decoder/eco_timing.tcl
foreach name {ECO_IN ECO_OUT ECO_THREADS ECO_HOLD_MARGIN ECO_SETUP_MARGIN} {
  if {![info exists ::env($name)]} {
    error "eco_timing: $name is not set"
  }
}
set platform $::env(FLOW_HOME)/platforms/asap7
set tile_dir build/decoder_tile/abstract
define_corners slow fast
foreach {corner kit tile} {slow SS slow fast FF fast} {
  foreach lib [glob $platform/lib/NLDM/*_${kit}_nldm*.lib*] {
    read_liberty -corner $corner $lib
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x64.lib
  read_liberty -corner $corner $tile_dir/decoder_tile_$tile.lib
}
read_db $::env(ECO_IN)
set block [ord::get_db_block]
source flow/decoder/floorplan_util.tcl
source flow/decoder/notch_cells.tcl
source $platform/setRC.tcl
set_thread_count $::env(ECO_THREADS)
set ::clock_tree_built 1
read_sdc flow/decoder/flow.sdc
set_propagated_clock [all_clocks]
# scan_en and test_mode stay free for hold, as in the flow after the tree
set_false_path -setup -from [get_ports {scan_en test_mode}]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

proc eco_extract {} {
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
}
proc eco_report {label} {
  puts "eco_timing $label, both corners:"
  report_worst_slack -max -digits 2
  report_worst_slack -min -digits 2
}
eco_extract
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

# the global router's reserve of the flow (global_route_pre.tcl) is left out:
# against the detailed wires already in place it reports congestion on its
# own, and the detailed router, not the global one, settles the new nets
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0 -verbose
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

# the nets of every new or resized cell are routed again
set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend nets $net
    }
  }
}
set nets [lsort -unique $nets]
foreach net $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco_timing: [llength $nets] nets routed again"
global_route -end_incremental -allow_congestion
detailed_route -output_drc $::env(ECO_OUT).drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $before [$inst getName]]} {
    $inst setPlacementStatus [lindex [dict get $before [$inst getName]] 1]
  }
}
source flow/decoder/fill_util.tcl
decoder_fill $fill_masters
global_connect

eco_extract
eco_report after
set file [open $::env(ECO_OUT).drc.rpt]
set left [regexp -all {violation type:} [read $file]]
close $file
puts "eco_timing: $left router markers after the ECO"
write_db $::env(ECO_OUT)
if {$left > 0} {
  error "eco_timing: $left router markers left; see $::env(ECO_OUT).drc.rpt"
}
