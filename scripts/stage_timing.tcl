# TIMING_DB=x.odb TIMING_CORNER=SS|FF TIMING_SDC=constraints/decoder/func.sdc [TIMING_TILE_DIR=...]
# openroad -exit -no_init scripts/stage_timing.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(TIMING_CORNER)
set tile_dir build/decoder_tile/abstract
if {[info exists ::env(TIMING_TILE_DIR)]} {
  set tile_dir $::env(TIMING_TILE_DIR)
}
set libraries [dict create SS {SS slow} FF {FF fast}]
lassign [dict get $libraries $corner] kit tile
define_corners $corner
foreach lib [glob $platform/lib/NLDM/*_${kit}_nldm*.lib*] {
  read_liberty -corner $corner $lib
}
read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x64.lib
if {[file exists $tile_dir/decoder_tile_$tile.lib]} {
  read_liberty -corner $corner $tile_dir/decoder_tile_$tile.lib
}
read_db $::env(TIMING_DB)

# placement parasitics with the platform's layer RC, unless a SPEF is given
source $platform/setRC.tcl
# the platform's clock wire estimate is 51 ohm/um, the tree runs on M4 to M7
set_wire_rc -clock -layer M5
if {[info exists ::env(TIMING_SPEF)]} {
  read_spef $::env(TIMING_SPEF)
} else {
  estimate_parasitics -placement
}

if {[info exists ::env(TIMING_PROPAGATED)]} {
  set ::clock_tree_built 1
}
read_sdc $::env(TIMING_SDC)
if {[info exists ::env(TIMING_PROPAGATED)]} {
  set_propagated_clock [all_clocks]
}

report_worst_slack -max -digits 2
report_tns -max -digits 2
report_worst_slack -min -digits 2
report_tns -min -digits 2
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -group_path_count 3 -endpoint_path_count 1 -digits 1
