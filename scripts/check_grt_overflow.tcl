# GRT_DB=5_1_grt.odb GRT_REPORT=congestion.rpt openroad -exit -no_init scripts/check_grt_overflow.tcl
# Passes only when every overflowing global-route cell is a cell without
# capacity that holds a pin of a hardened tile on the net it reports.
read_db $::env(GRT_DB)
set block [ord::get_db_block]

set file [open $::env(GRT_REPORT)]
set text [read $file]
close $file

set entries 0
set at_tile_pins 0
set other 0
set net_name ""
set capacity ""
foreach line [split $text "\n"] {
  if {[regexp {srcs: net:(\S+)} $line -> name]} {
    set net_name $name
  } elseif {[regexp {capacity:(\d+) usage:(\d+) overflow:(\d+)} $line -> capacity usage overflow]} {
  } elseif {[regexp {bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\)} $line -> x0 y0 x1 y1]} {
    incr entries
    if {$net_name eq "" || $capacity eq ""} {
      error "entry $entries: bbox without a net or congestion figures"
    }
    # the database keeps the escaped bus brackets of flattened names
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {"\\" ""} $net_name]]
    }
    set ok 0
    if {$net ne "NULL" && $capacity == 0} {
      set cell [list [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]]
      foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] ne "decoder_tile"} continue
        set pin [$iterm getBBox]
        if {[$pin xMax] >= [lindex $cell 0] && [$pin xMin] <= [lindex $cell 2] &&
            [$pin yMax] >= [lindex $cell 1] && [$pin yMin] <= [lindex $cell 3]} {
          set ok 1
        }
      }
    }
    if {$ok} {
      incr at_tile_pins
    } else {
      incr other
      puts "FAIL: overflow on $net_name (capacity $capacity usage $usage) at $x0 $y0 $x1 $y1 is not at a tile pin in a cell without capacity"
    }
    set net_name ""
    set capacity ""
  }
}
if {[string length [string trim $text]] && $entries == 0} {
  error "no entry read from $::env(GRT_REPORT)"
}
puts "global route overflow: $entries cells, $at_tile_pins at tile pins in cells without capacity, $other other"
if {$other} {
  exit 1
}
