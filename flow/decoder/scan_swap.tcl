# the top's own flops become mux-scan flops of the same drive and Vt; the TAP
# (tck) and flops with an asynchronous reset (the reset synchronizer) stay out
source flow/decoder/scan_util.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(SL|L|R)$} $master -> drive vt]} continue
  set root [clock_root [$inst findITerm CLK]]
  if {$root ni {clk hclk}} {
    incr kept
    continue
  }
  # the scan flop has more pins, so odb cannot swap the master in place
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan swap: $swapped flops swapped, $kept on other clocks kept"
