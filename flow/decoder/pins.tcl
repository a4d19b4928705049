set block [ord::get_db_block]
set die [$block getDieArea]
set ::die_width [ord::dbu_to_microns [$die xMax]]
set height [ord::dbu_to_microns [$die yMax]]
set spine_y [expr {0.5 * $height}]

proc bus {name msb} {
  set bits {}
  for {set bit $msb} {$bit >= 0} {incr bit -1} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# pins from a centre along an edge, on the edge's layer at the given pitch.
# Each pin is a line end of its layer's least width, 0.192 um deep into the
# die: a shape shorter than 44 nm along its layer's tracks breaks M4.W.5 or
# M5.W.5 wherever the router lands on it with a via instead of a wire, and
# the technology LEF asks for 0.002 um2 of area (0.083 um at 24 nm)
set ::pin_depth 0.192
proc edge_pins {names edge centre pitch} {
  set count [llength $names]
  set position [expr {$centre - 0.5 * ($count - 1) * $pitch}]
  foreach name $names {
    switch $edge {
      west { set layer M4; set location [list 0 $position]; set size [list $::pin_depth 0.024] }
      east { set layer M4; set location [list $::die_width $position]; set size [list $::pin_depth 0.024] }
      south { set layer M5; set location [list $position 0]; set size [list 0.024 $::pin_depth] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position + $pitch}]
  }
}

# west: core clock at the spine, reset and readout around it
set readout [concat ro_valid ro_ready [bus ro_patch 1] [bus ro_round 7] [bus ro_data 63]]
set half [expr {[llength $readout] / 2}]
edge_pins [concat [lrange $readout 0 [expr {$half - 1}]] rst_n clk [lrange $readout $half end]] west $spine_y 0.192

# east: pair stream at the spine
edge_pins [concat pr_valid pr_ready [bus pr_data 31]] east $spine_y 0.192

# south, west half: AHB-Lite at channel 1
set ahb [concat hclk hresetn hsel hwrite hready [bus htrans 1] [bus hsize 2] [bus haddr 11] [bus hwdata 31] hreadyout hresp [bus hrdata 31]]
edge_pins $ahb south [expr {0.25 * $::die_width}] 0.192

# south: every group at the mouth of the channel or die end that its nets
# take to the spine, since nothing is routed over a tile. Tile chains of
# columns 0 and 3 at the die's ends, of column 1 beside the JTAG pins and of
# column 2 beside the top's own chains and the test controls
proc tile_chains {column} {
  set names {}
  for {set chain [expr {8 * $column}]} {$chain < 8 * $column + 8} {incr chain} {
    lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
  return $names
}
edge_pins [tile_chains 0] south 4.0 0.192
edge_pins [concat [tile_chains 1] tck trst_n tms tdi tdo] south [expr {0.5 * $::die_width}] 0.192
set scan [concat [tile_chains 2] scan_en test_mode]
for {set chain 32} {$chain < 40} {incr chain} {
  lappend scan "scan_in\[$chain\]" "scan_out\[$chain\]"
}
edge_pins $scan south [expr {0.75 * $::die_width}] 0.192
edge_pins [tile_chains 3] south [expr {$::die_width - 4.0}] 0.192
