# Clock slew probe on a database with a clock tree: the placement estimate of
# the wires at one corner of the kit, the sign-off constraints of func, and
# the slew at every register clock pin against a limit. An estimate, not
# sign-off: it judges a tree before routing.
#   PROBE_DB      database (4_cts.odb or later)
#   PROBE_CORNER  TT, SS or FF
#   PROBE_LIMIT   limit in ps
# openroad -exit -no_splash flow/decoder/clock_slew_probe.tcl
foreach name {PROBE_DB PROBE_CORNER PROBE_LIMIT} {
  if {![info exists ::env($name)]} {
    error "clock_slew_probe: $name is not set"
  }
}
set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(PROBE_CORNER)
set tile [dict get {TT typical SS slow FF fast} $corner]
set libs [glob $platform/lib/NLDM/*_${corner}_nldm*.lib*]
if {[llength $libs] == 0} {
  error "clock_slew_probe: no Liberty at $corner"
}
foreach lib $libs {
  read_liberty $lib
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty build/decoder_tile/abstract/decoder_tile_$tile.lib
read_db $::env(PROBE_DB)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc constraints/decoder/func.sdc
set_propagated_clock [all_clocks]

set limit $::env(PROBE_LIMIT)
set total 0
set over 0
set worst 0
set worst_pin ""
set nets [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {!([$master isSequential] || [$master isBlock])} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "CLOCK"} continue
    set name "[$inst getName]/[[$iterm getMTerm] getName]"
    set slew [get_property [get_pins $name] slew_max]
    incr total
    if {$slew > $worst} {
      set worst $slew
      set worst_pin $name
    }
    if {$slew > $limit} {
      incr over
      dict incr nets [[$iterm getNet] getName]
    }
  }
}
puts "clock_slew_probe: $corner, $over of $total clock pins over $limit ps, worst [format %.1f $worst] ps at $worst_pin"
foreach {net count} $nets {
  puts "clock_slew_probe:   $net $count"
}
exit
