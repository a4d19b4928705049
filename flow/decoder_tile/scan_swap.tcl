# scan_replace crashes on asap7, and SDFH has two more pins than DFFHQN, so
# swapMaster refuses it: each flop is rebuilt under its own name instead.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0

foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> edge drive vt]} {
    continue
  }
  set master [[ord::get_db] findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  if {$master eq "NULL"} {
    utl::error FLW 2101 "no scan flop for $name"
  }

  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set inst [odb::dbInst_create $block $master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$inst findITerm $pin] connect $net
    }
  }
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}

puts "scan flops: $swapped, scan inputs open until stitching"
