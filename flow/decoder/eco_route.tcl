# Routing ECO on the routed top: the signal nets named in a detailed-route
# marker report lose their wires and are routed again, incrementally.
#   ECO_IN      routed database (5_route.odb)
#   ECO_DRC     the router's marker report for it (5_route_drc.rpt)
#   ECO_OUT     database to write
#   ECO_THREADS threads for the router
# openroad -exit -no_init flow/decoder/eco_route.tcl
foreach name {ECO_IN ECO_DRC ECO_OUT ECO_THREADS} {
  if {![info exists ::env($name)]} {
    error "eco_route: $name is not set"
  }
}
set platform $::env(FLOW_HOME)/platforms/asap7
read_db $::env(ECO_IN)
set block [ord::get_db_block]

# nets named by the markers; supply nets and markers against instances only
# are left as they are
set report [open $::env(ECO_DRC)]
set text [read $report]
close $report
set markers [regexp -all {violation type:} $text]
set names [lsort -unique [regexp -all -inline {net:(\S+)} $text]]
set nets {}
foreach {match name} $names {
  set name [string map {\\ {}} $name]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco_route: net $name of the marker report is not in the database"
  }
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  lappend nets $net
}
set nets [lsort -unique $nets]
puts "eco_route: $markers markers name [llength $nets] signal nets"
if {$markers > 0 && [llength $nets] == 0} {
  error "eco_route: markers without a signal net to route again"
}

set_thread_count $::env(ECO_THREADS)
source $platform/setRC.tcl
# without the flow's global-route reserve, but with M8 at no capacity on
# top, so that M7 crosses the tiles (global route stage)
set_routing_layers -signal M2-M8 -clock M4-M8
set_global_routing_layer_adjustment M8 1.0

global_route -start_incremental
foreach net $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -allow_congestion
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc $::env(ECO_OUT).drc.rpt -verbose 1
set left [regexp -all {violation type:} [read [set file [open $::env(ECO_OUT).drc.rpt]]]]
close $file
puts "eco_route: $left markers after the ECO"
write_db $::env(ECO_OUT)
