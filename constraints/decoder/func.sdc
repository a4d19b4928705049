source /opt/signoff/sdc.tcl

if {![info exists decoder_mode]} {
  set decoder_mode func
}

# clocks
if {$decoder_mode eq "shift"} {
  set core_period 10000
  set fabric_period 10000
} else {
  set core_period 1250
  set fabric_period 5000
}
set test_period 40000

create_clock -name clk -period $core_period [get_ports clk]
create_clock -name hclk -period $fabric_period [get_ports hclk]
create_clock -name tck -period $test_period [get_ports tck]
set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
if {[info exists clock_tree_built] && $clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# test mode
# the tester holds scan_en and test_mode at 1 in shift and at 0 otherwise
if {$decoder_mode eq "shift"} {
  set_case_analysis 1 [get_ports {scan_en test_mode}]
} else {
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# core clock and reset
# rst_n is asynchronous and enters the reset synchronizer only, apart from the
# asynchronous gating of ro_ready and pr_valid; it is bounded to one core period
set_max_delay 1250 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# readout stream
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 500 [get_ports {ro_valid ro_data[*] ro_patch[*] ro_round[*]}]
set_input_delay {*}$core -min 0 [get_ports {ro_valid ro_data[*] ro_patch[*] ro_round[*]}]
set_output_delay {*}$core -max 625 [get_ports ro_ready]
set_output_delay {*}$core -min 0 [get_ports ro_ready]

# pair stream
set_input_delay {*}$core -max 500 [get_ports pr_ready]
set_input_delay {*}$core -min 0 [get_ports pr_ready]
set_output_delay {*}$core -max 625 [get_ports {pr_valid pr_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {pr_valid pr_data[*]}]

# AHB-Lite
set fabric [at_mean_arrival hclk]
set ahb_inputs [get_ports {hresetn hsel haddr[*] hwrite htrans[*] hsize[*] hready hwdata[*]}]
set ahb_outputs [get_ports {hreadyout hresp hrdata[*]}]
set_input_delay {*}$fabric -max 2200 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 2200 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# JTAG
set test [at_mean_arrival tck]
set test_budget [expr {0.4 * $test_period}]
set_input_delay {*}$test -max $test_budget [get_ports {tms tdi}]
set_input_delay {*}$test -min 0 [get_ports {tms tdi}]
set_output_delay {*}$test -max $test_budget [get_ports tdo]
set_output_delay {*}$test -min 0 [get_ports tdo]
# trst_n is asynchronous and resets the TAP only; it is bounded like rst_n
set_max_delay 1250 -ignore_clock_latency -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]

# scan
# chains 0 to 36 (tile chains, then the top's own) run on clk, 37 to 39 on hclk
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 37} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set core_scan_budget [expr {0.4 * $core_period}]
set_input_delay {*}$core -max $core_scan_budget [get_ports [concat scan_en test_mode $core_scan_in]]
set_input_delay {*}$core -min 0 [get_ports [concat scan_en test_mode $core_scan_in]]
set_output_delay {*}$core -max $core_scan_budget [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]

set fabric_scan_budget [expr {0.4 * $fabric_period}]
set_input_delay {*}$fabric -max $fabric_scan_budget [get_ports {scan_in[37] scan_in[38] scan_in[39]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[37] scan_in[38] scan_in[39]}]
set_output_delay {*}$fabric -max $fabric_scan_budget [get_ports {scan_out[37] scan_out[38] scan_out[39]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[37] scan_out[38] scan_out[39]}]

# clock crossings
# the three clocks are asynchronous; every crossing ends in a synchronizer or is
# data qualified by one, so its delay is bounded to one core period and its hold
# check dropped

# weight and control registers and the apply request, fabric to core
set_max_delay 1250 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# hold is meaningless across asynchronous clocks
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# status snapshot, apply acknowledge and core-in-reset flag, core to fabric
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# hold is meaningless across asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]

# MBIST control from the TAP, test clock to core
set_max_delay 1250 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
# hold is meaningless across asynchronous clocks
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]

# MBIST result to the TAP, core to test clock
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
# hold is meaningless across asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
