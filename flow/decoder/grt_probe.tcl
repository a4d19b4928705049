# congestion probe on a placed or clock tree database: a global route that
# allows overflow, with the flow's layer adjustment and, if asked, pin access
read_db $::env(PROBE_DB)
set out $::env(PROBE_OUT)
file mkdir $out

source $::env(PLATFORM_DIR)/fastroute.tcl
if {[info exists ::env(PROBE_PIN_ACCESS)]} {
  pin_access
}
global_route -allow_congestion -congestion_iterations $::env(PROBE_ITERATIONS) \
  -congestion_report_file $out/congestion.rpt -verbose

# overflow by layer, read back from the router's own report
report_wire_length -net * -global_route -summary > $out/wire_length.rpt
exit
