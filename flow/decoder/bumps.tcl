# each bump lands on the M9 straps of its own net under its pad: those strap
# pieces become the net's pins, and their centres the IR analysis's sources
set block [ord::get_db_block]
set m9 [[[ord::get_db] getTech] findLayer M9]
set half_pad [ord::microns_to_dbu [expr {0.5 * $::env(BUMP_PAD)}]]
set sources {VDD {} VSS {}}

foreach name {VDD VSS} {
  set net [$block findNet $name]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $name]
  }
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] eq $m9 && ![$box isVia]} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach bump $::bumps {
    lassign $bump bump_net x y
    if {$bump_net ne $name} continue
    set x [ord::microns_to_dbu $x]
    set y [ord::microns_to_dbu $y]
    set landed 0
    foreach strap $straps {
      lassign $strap x0 y0 x1 y1
      if {$x1 <= $x - $half_pad || $x0 >= $x + $half_pad} continue
      if {$x0 < $x - $half_pad || $x1 > $x + $half_pad} continue
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin $m9 $x0 [expr {max($y0, $y - $half_pad)}] $x1 [expr {min($y1, $y + $half_pad)}]
      $pin setPlacementStatus FIRM
      dict lappend sources $name [format {["M9", %.3f, %.3f]} [ord::dbu_to_microns [expr {($x0 + $x1) / 2}]] [ord::dbu_to_microns $y]]
      incr landed
    }
    if {!$landed} {
      error "$name bump at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] lands on no strap of its net"
    }
  }
  puts "$name: [llength [dict get $sources $name]] strap pins under [llength [lsearch -all -index 0 $::bumps $name]] bumps"
}

set file [open $::env(REPORTS_DIR)/bump_sources.toml w]
foreach name {VDD VSS} {
  puts $file "sources.$name = \[[join [dict get $sources $name] {, }]\]"
}
close $file

source flow/decoder/keepout_grid.tcl
