proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {message} {
  puts "flat_timing: $message"
  puts "FLAT TIMING FAIL"
  exit 1
}

set mode [setting FLAT_MODE func]
set corner [setting FLAT_CORNER SS]
set top [setting FLAT_TOP decoder]
set block [setting FLAT_BLOCK decoder_tile]
set top_out [setting FLAT_TOP_OUT build/signoff/$top]
set block_out [setting FLAT_BLOCK_OUT build/signoff/$block]
set sdc [setting FLAT_SDC constraints/decoder/$mode.sdc]
set macro_lib [setting FLAT_MACRO_LIB $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib]

if {$corner ni {SS FF}} {
  fail "corner $corner is neither SS nor FF"
}
foreach file [list $top_out/layout/final.v $block_out/layout/final.v $top_out/parasitics/$corner.spef \
                $block_out/parasitics/$corner.spef $sdc $macro_lib] {
  if {![file readable $file]} {
    fail "missing $file"
  }
}

# libraries of the corner
source scripts/corner_libraries.tcl
read_corner_libraries $corner
read_liberty $macro_lib

# netlists
read_verilog $block_out/layout/final.v
read_verilog $top_out/layout/final.v
if {![link_design $top]} {
  fail "$top does not link"
}

# parasitics, a copy of the block's for each instance
read_spef $top_out/parasitics/$corner.spef
set copies [get_cells -filter "ref_name == $block" *]
if {[llength $copies] == 0} {
  fail "$top holds no instance of $block"
}
# FLAT_SKIP_COPY names a copy whose parasitics are left out: a bad input on
# which this check must fail
set skip [setting FLAT_SKIP_COPY ""]
foreach copy $copies {
  if {[get_full_name $copy] eq $skip} {
    puts "flat_timing: the parasitics of $skip are left out"
    continue
  }
  read_spef -path [get_full_name $copy] $block_out/parasitics/$corner.spef
}

# every driver whose net reaches another pin or port must have parasitics;
# a driver without one (the tree's dummy loads, an input port that nothing
# reads) has no wire to annotate
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set lines [split $annotation "\n"]
set start [lsearch -regexp $lines {^Found \d+ unannotated drivers}]
if {$start < 0 || ![regexp {^Found (\d+) unannotated drivers} [lindex $lines $start] -> unannotated]} {
  fail "no parasitic annotation report"
}
set listed {}
foreach line [lrange $lines [expr {$start + 1}] end] {
  if {[regexp {^Found } $line]} break
  if {[string trim $line] ne ""} {
    lappend listed [string trim $line]
  }
}
if {[llength $listed] != $unannotated} {
  fail "the annotation report counts $unannotated unannotated drivers and lists [llength $listed]"
}
set floating 0
set missing {}
foreach name $listed {
  set pin [get_pins -quiet $name]
  set is_port 0
  if {[llength $pin] == 0} {
    set pin [get_ports -quiet $name]
    set is_port 1
  }
  if {[llength $pin] != 1} {
    fail "unannotated driver $name is not found"
  }
  set loads 0
  if {$is_port} {
    # a top-level port's net carries its name
    set net [get_nets -quiet $name]
  } else {
    set net [get_nets -quiet -of_objects $pin]
  }
  # the pins and ports on the driver's net besides the driver itself
  if {[llength $net] == 1 && $net ne "NULL"} {
    incr loads [llength [get_pins -quiet -of_objects $net]]
    incr loads [llength [get_ports -quiet [get_full_name $net]]]
    incr loads -1
  }
  if {$loads == 0} {
    incr floating
  } else {
    lappend missing $name
  }
}
if {[llength $missing] > 0} {
  fail "[llength $missing] drivers with loads have no parasitics, such as [lrange $missing 0 4]"
}
puts "flat_timing: every driver with a load has parasitics; $floating drivers without a load have none"
foreach name [lrange $listed 0 2] {
  puts "flat_timing: such as $name"
}

# constraints of the mode, with the clock tree built
set clock_tree_built 1
source $sdc

# worst paths
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 1
set setup [worst_slack -max]
set hold [worst_slack -min]
set unit [sta::unit_scale_abbreviation time]s
puts [format "flat timing %s %s: worst setup slack %.1f %s, worst hold slack %.1f %s" $mode $corner $setup $unit $hold $unit]
if {abs($setup) > 1e20 || abs($hold) > 1e20} {
  fail "no constrained path for setup or hold"
}
if {$setup < 0 || $hold < 0} {
  fail "negative slack"
}
puts "FLAT TIMING PASS"
