# M7 capacity over the tiles, with M7 as the global router's top layer and
# with M8 on top at no capacity. A region adjustment of 1.0 on M7 removes
# what is left in the route cells inside the region, so the drop of the
# die's M7 total is the capacity there. Adjustments stay for the session, so
# each region is measured with both settings before the next is added.
read_db $::env(PROBE_DB)
source flow/decoder/floorplan_util.tcl
source flow/decoder/global_route_pre.tcl

proc route_resources {top} {
  set_routing_layers -signal M2-$top -clock M4-$top
  if {$top eq "M8"} {
    set_global_routing_layer_adjustment M8 1.0
  }
  tee -variable log -quiet {global_route -allow_congestion -congestion_iterations 0 -verbose}
  set resources [dict create]
  foreach {line layer derated} [regexp -all -inline -line {^(M\d)\s+(?:Horizontal|Vertical)\s+\d+\s+(\d+)} $log] {
    dict set resources $layer $derated
  }
  foreach {line layer demand} [regexp -all -inline -line {^(M\d)\s+\d+\s+(\d+)\s+[\d.]+%} $log] {
    dict set resources demand_$layer $demand
  }
  if {![dict exists $resources M7]} {
    error "m7_probe: no resources table in the global router's output"
  }
  return $resources
}

# the L's main part, from the tile's widest OVERLAP box
set tiles [insts_of_master decoder_tile]
if {[llength $tiles] == 0} {
  error "m7_probe: no decoder_tile instance"
}
set master [[lindex $tiles 0] getMaster]
set main {}
foreach box [$master getObstructions] {
  if {[[$box getTechLayer] getType] ne "OVERLAP"} continue
  if {$main eq "" || [$box getDX] > [lindex $main 2] - [lindex $main 0]} {
    set main [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {$main eq ""} {
  error "m7_probe: decoder_tile has no OVERLAP obstruction"
}
set width [$master getWidth]
set height [$master getHeight]
set tile_regions {}
foreach tile $tiles {
  lassign $main x1 y1 x2 y2
  if {[$tile getOrient] in {MY R180}} {
    lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2
  }
  if {[$tile getOrient] in {MX R180}} {
    lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2
  }
  set box [$tile getBBox]
  lappend tile_regions [list [$tile getName] \
    [ord::dbu_to_microns [expr {[$box xMin] + $x1}]] [ord::dbu_to_microns [expr {[$box yMin] + $y1}]] \
    [ord::dbu_to_microns [expr {[$box xMin] + $x2}]] [ord::dbu_to_microns [expr {[$box yMin] + $y2}]]]
}

# one M7 strap over the first tile, near its middle, and the gap beside it
lassign [lindex $tile_regions 0] name tx1 ty1 tx2 ty2
set middle [expr {0.5 * ($tx1 + $tx2)}]
set strap ""
set strap_width 0
set m7 [[[ord::get_db] getTech] findLayer M7]
foreach net {VDD VSS} {
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [$sbox getTechLayer] ne $m7} continue
      set x [ord::dbu_to_microns [expr {([$sbox xMin] + [$sbox xMax]) / 2}]]
      if {[ord::dbu_to_microns [$sbox yMin]] > $ty1 || [ord::dbu_to_microns [$sbox yMax]] < $ty2} continue
      if {$strap eq "" || abs($x - $middle) < abs($strap - $middle)} {
        set strap $x
        set strap_width [ord::dbu_to_microns [$sbox getDX]]
      }
    }
  }
}
if {$strap eq ""} {
  error "m7_probe: no M7 strap crosses $name"
}
set gap [expr {$strap + 2.5}]

# route cells on a tile's edge are partly outside it, so the tiles are
# measured 1.2 um (two cells) inside their outline
set inner {}
foreach box $tile_regions {
  lassign $box tile x1 y1 x2 y2
  lappend inner [list $tile [expr {$x1 + 1.2}] [expr {$y1 + 1.2}] [expr {$x2 - 1.2}] [expr {$y2 - 1.2}]]
}
# a region adjustment takes only the route cells wholly inside it, so the
# strap and the gap are each given 1.8 um, which holds two or three cells
set half 0.9
set regions [list \
  strap [list [list $name [expr {$strap - $half}] [expr {$ty1 + 1.2}] [expr {$strap + $half}] [expr {$ty2 - 1.2}]]] \
  gap [list [list $name [expr {$gap - $half}] [expr {$ty1 + 1.2}] [expr {$gap + $half}] [expr {$ty2 - 1.2}]]] \
  tiles $inner]

set tops {M7 M8}
foreach top $tops {
  dict set total $top [route_resources $top]
}
set previous $total
foreach {region boxes} $regions {
  foreach box $boxes {
    set_global_routing_region_adjustment [lrange $box 1 4] -layer M7 -adjustment 1.0
  }
  foreach top $tops {
    set now [route_resources $top]
    dict set capacity $region $top [expr {[dict get $previous $top M7] - [dict get $now M7]}]
    dict set previous $top $now
  }
}

foreach top $tops {
  set line "m7_probe: top $top: derated resources"
  foreach layer {M2 M3 M4 M5 M6 M7 M8} {
    if {[dict exists $total $top $layer]} {
      append line " $layer [dict get $total $top $layer]"
    }
  }
  puts $line
  set demand "m7_probe: top $top: demand"
  foreach layer {M7 M8} {
    if {[dict exists $total $top demand_$layer]} {
      append demand " $layer [dict get $total $top demand_$layer]"
    }
  }
  puts $demand
  set over_tiles [expr {[dict get $capacity strap $top] + [dict get $capacity gap $top] + [dict get $capacity tiles $top]}]
  puts "m7_probe: top $top: M7 over the main parts of [llength $tiles] tiles $over_tiles,\
    within 0.9 um of the $strap_width um strap at x = $strap um over $name [dict get $capacity strap $top],\
    within 0.9 um of x = $gap um between straps [dict get $capacity gap $top]"
}
exit
