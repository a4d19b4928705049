add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# bump array: a checkerboard centred on the die, VDD where row plus column is even
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set pitch $::env(BUMP_PITCH)
set pad $::env(BUMP_PAD)
set columns [expr {int(($die_width - $pad) / $pitch) + 1}]
set rows [expr {int(($die_height - $pad) / $pitch) + 1}]
set first_x [expr {0.5 * ($die_width - ($columns - 1) * $pitch)}]
set first_y [expr {0.5 * ($die_height - ($rows - 1) * $pitch)}]
set ::bumps {}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set net [expr {($row + $column) % 2 == 0 ? "VDD" : "VSS"}]
    lappend ::bumps [list $net [expr {$first_x + $column * $pitch}] [expr {$first_y + $row * $pitch}]]
  }
}
puts "bumps: $columns x $rows at $pitch um, first at $first_x $first_y"

# M9 and M8 straps alternate VDD and VSS ten times a bump pitch, so a pad covers
# straps of both nets and lands on its own; each pair is centred on a bump line
set strap_width 1.6
set strap_pitch [expr {$pitch / 10.0}]
set strap_spacing [expr {0.5 * $strap_pitch - $strap_width}]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
set m9_offset [expr {fmod($first_x - 0.25 * $strap_pitch - 0.5 * $strap_width - $core_x, $strap_pitch)}]
set m8_offset [expr {fmod($first_y - 0.25 * $strap_pitch - 0.5 * $strap_width - $core_y, $strap_pitch)}]

# M7 straps reach the tiles' M6 pins, one pair every 10 um
set m7_width 0.544
set m7_pitch [expr {$pitch / 5.0}]
set m7_offset [expr {fmod($first_x - 0.25 * $m7_pitch - 0.5 * $m7_width - $core_x, $m7_pitch)}]

# standard cells: rails, spine straps and the mesh
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# the spine's M5 and M6 straps have the tile's pitch: at 2.16 and 4.32 um each
# row rail met an M5 strap through a via stack every 2.16 um, and the detailed
# router's first pass left its markers over-represented beside those stacks
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.504
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing [expr {0.5 * $m7_pitch - $m7_width}] -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
# on the tracks, as in the tile's grid (flow/decoder_tile/pdn.tcl)
add_pdn_connect -grid core -layers {M2 M5} -ongrid {M3 M4}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default V6 and V8 arrays break the via spacing rules
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# tiles: their M6 pins meet the M7 straps
define_pdn_grid -name tile -voltage_domains CORE -macro -cells decoder_tile -halo {0 0 0 0}
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch 0.078

# SRAMs: their M4 straps meet the M5 straps
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x64 -halo {0 0 0 0}
add_pdn_connect -grid sram -layers {M4 M5}

# notch rails: the core grid lays none in rows inside a tile's bounding box, so
# the collar rows get theirs here and a second pass joins them to the M5 straps.
# The collar strip is 3.19 um wide and the M5 straps come every 5.4 um, so in
# some tile columns no pair falls inside it: each M2 rail runs on east over
# the SRAM's halo to 0.1 um short of the SRAM, where a pair lies in every
# column. The M5 straps over a notch end at its outermost M6 strap, so a
# collar row whose two rails meet no M5 strap of their own net is removed,
# with its tap, before any cell is placed.
pdngen
set tech [[ord::get_db] getTech]
set m5 [$tech findLayer M5]
set straps [dict create VDD {} VSS {}]
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [$sbox getTechLayer] ne $m5} continue
      dict lappend straps $net [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
    }
  }
}
proc strap_crosses {straps net x0 x1 y} {
  foreach box [dict get $straps $net] {
    lassign $box bx0 by0 bx1 by1
    if {$bx0 >= $x0 && $bx1 <= $x1 && $by0 <= $y - 9 && $by1 >= $y + 9} {
      return 1
    }
  }
  return 0
}
source flow/decoder/floorplan_util.tcl
set srams [insts_of_master fakeram_256x64]
set rails {}
foreach net {VDD VSS} {
  dict set rails $net [odb::dbSWire_create [$block findNet $net] ROUTED]
}
set kept 0
set removed 0
foreach row [$block getRows] {
  if {![string match notch_* [$row getName]]} continue
  set box [$row getBBox]
  # the nearest SRAM east of the row: the rail must not run on over the
  # SRAMs of the tiles further east (a first version took the last one found,
  # and its rails crossed every SRAM of the tile row on M2)
  set rail_end ""
  foreach sram $srams {
    set sram_box [$sram getBBox]
    if {[$sram_box xMin] >= [$box xMax] && [$sram_box yMin] <= [$box yMin] && [$sram_box yMax] >= [$box yMax]} {
      set end [expr {[$sram_box xMin] - 100}]
      if {$rail_end eq "" || $end < $rail_end} {
        set rail_end $end
      }
    }
  }
  if {$rail_end eq ""} {
    error "[$row getName]: no SRAM east of the collar row"
  }
  if {[$row getOrient] eq "R0"} {
    set nets [list VSS [$box yMin] VDD [$box yMax]]
  } else {
    set nets [list VDD [$box yMin] VSS [$box yMax]]
  }
  set reached 1
  foreach {net y} $nets {
    if {![strap_crosses $straps $net [$box xMin] $rail_end $y]} {
      set reached 0
    }
  }
  if {!$reached} {
    set row_name [$row getName]
    foreach inst [$block getInsts] {
      if {[string match notch_*_tap_* [$inst getName]]} {
        set tap_box [$inst getBBox]
        if {[$tap_box yMin] == [$box yMin] && [$tap_box xMin] >= [$box xMin] && [$tap_box xMax] <= [$box xMax]} {
          odb::dbInst_destroy $inst
        }
      }
    }
    odb::dbRow_destroy $row
    incr removed
    continue
  }
  foreach {net y} $nets {
    odb::dbSBox_create [dict get $rails $net] [$tech findLayer M1] [$box xMin] [expr {$y - 9}] [$box xMax] [expr {$y + 9}] FOLLOWPIN
    odb::dbSBox_create [dict get $rails $net] [$tech findLayer M2] [$box xMin] [expr {$y - 9}] $rail_end [expr {$y + 9}] FOLLOWPIN
  }
  incr kept
}
puts "notch rails: $kept collar rows joined to M5 straps, $removed rows beyond the straps removed"
if {$kept == 0} {
  error "notch rails: no collar row reaches an M5 strap"
}
pdngen -reset
define_pdn_grid -name notch -existing
add_pdn_connect -grid notch -layers {M1 M2}
add_pdn_connect -grid notch -layers {M2 M5}
