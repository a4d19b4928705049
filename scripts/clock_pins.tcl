proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {message} {
  puts "clock_pins: $message"
  puts "CLOCK PINS FAIL"
  exit 1
}

set corner [setting CLOCK_PINS_CORNER TT]
set top_out [setting CLOCK_PINS_TOP_OUT build/signoff/decoder]
set tile_views [setting CLOCK_PINS_TILE_VIEWS build/decoder_tile/abstract]
set limit_ps [setting CLOCK_PINS_SLEW_LIMIT 60]
set macro_lib $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib
set tile_lib $tile_views/decoder_tile_[dict get {SS slow TT typical FF fast} $corner].lib
set netlist $top_out/layout/final.v
set spef $top_out/parasitics/$corner.spef
foreach file [list $netlist $spef $macro_lib $tile_lib constraints/decoder/func.sdc] {
  if {![file readable $file]} {
    fail "missing $file"
  }
}

# libraries of the corner
source scripts/corner_libraries.tcl
read_corner_libraries $corner
read_liberty $macro_lib
read_liberty $tile_lib
read_verilog $netlist
if {![link_design decoder]} {
  fail "decoder does not link"
}
read_spef $spef
read_sdc constraints/decoder/func.sdc
set_propagated_clock [all_clocks]

# slew at each tile's clock pin
set pins [get_pins -of_objects [get_cells -filter "ref_name == decoder_tile" *] -filter "name == clk"]
if {[llength $pins] != 8} {
  fail "[llength $pins] tile clock pins found, not 8"
}
set over 0
set worst 0
foreach pin $pins {
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew > 1e6} {
    fail "[get_full_name $pin] has no timed slew"
  }
  set worst [expr {max($worst, $slew)}]
  if {$slew > $limit_ps} {
    incr over
  }
  puts [format "clock_pins: %s slew %.1f ps at %s (limit %s)" [get_full_name $pin] $slew $corner $limit_ps]
}

# arrivals of the SRAMs and tiles against their registers
source flow/decoder/clock_balance.tcl
set balance [clock_balance_report $tile_lib]
puts [format "clock_pins: worst tile clock pin slew %.1f ps at %s, worst SRAM arrival %+.1f ps and tile registers %+.1f ps from their registers" \
  $worst $corner [dict get $balance sram] [dict get $balance tile]]
if {$over} {
  puts "clock_pins: $over tile clock pins over $limit_ps ps"
  puts "CLOCK PINS FAIL"
  exit 1
}
puts "CLOCK PINS PASS"
