source flow/decoder/floorplan_util.tcl
source flow/decoder/notch_cells.tcl

# each SRAM joins the leaf net that clocks most of the flops its read data
# reaches through at most three gates, which are its collar's read register
proc read_register_leaves {sram} {
  set leaves {}
  set frontier {}
  foreach output [$sram getITerms] {
    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
      lappend frontier [$output getNet]
    }
  }
  for {set depth 0} {$depth < 4 && [llength $frontier]} {incr depth} {
    set next {}
    foreach net $frontier {
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set inst [$load getInst]
        set flop_clock [$inst findITerm CLK]
        if {$flop_clock ne "NULL"} {
          if {[$flop_clock getNet] ne "NULL"} {
            dict incr leaves [[$flop_clock getNet] getName]
          }
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set frontier [lsort -unique $next]
  }
  return $leaves
}

# The SRAM's clock pin (25 fF) gets a buffer of its own beside the leaf
# buffer of its read register: same master, same input net, so that it is
# clocked with its read register, placed in the collar's strip at the
# height of the pin. On K40e the pin hung on the leaf net itself, whose
# buffer had been sized for 24 flops: at sign-off the SRAM's pin had 148 ps
# of slew at TT and the leaf's registers up to 175 ps (limit 60).
proc sram_clock_buffer {sram leaf_net} {
  set block [ord::get_db_block]
  set leaf_buffer ""
  foreach iterm [$leaf_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf_buffer [$iterm getInst]
    }
  }
  if {$leaf_buffer eq ""} {
    error "[$sram getName]: leaf net [$leaf_net getName] has no driver"
  }
  set input_net [[$leaf_buffer findITerm A] getNet]
  if {$input_net eq "NULL"} {
    error "[$sram getName]: leaf buffer [$leaf_buffer getName] has no input net"
  }
  set id [string map {\\ "" [ _ ] _ . _ / _} [$sram getName]]
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] clkbuf_sram_$id]
  set net [odb::dbNet_create $block clknet_sram_$id]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $net
  [$sram findITerm clk] connect $net
  # the strip of the collar group nearest to the pin, and the pin's height
  # within it
  set pin [[$sram findITerm clk] getBBox]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set best ""
  foreach group [$block getGroups] {
    if {![string match notch_* [$group getName]]} continue
    foreach box [[$group getRegion] getBoundaries] {
      set dx [expr {max(0, [$box xMin] - [$pin xMax], [$pin xMin] - [$box xMax])}]
      set dy [expr {max(0, [$box yMin] - $pin_y, $pin_y - [$box yMax])}]
      if {$best eq "" || $dx + $dy < [lindex $best 0]} {
        set best [list [expr {$dx + $dy}] $group $box]
      }
    }
  }
  lassign $best distance group box
  set width [[$leaf_buffer getMaster] getWidth]
  set height [[$leaf_buffer getMaster] getHeight]
  set x [expr {max([$box xMin], [$box xMax] - $width)}]
  set y [expr {min(max($pin_y - $height / 2, [$box yMin]), [$box yMax] - $height)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $group addInst $buffer
  puts "[$sram getName]: clk on [$buffer getName] ([[$buffer getMaster] getName]) in [$group getName], input [$input_net getName] as [$leaf_buffer getName]"
}

foreach sram [insts_of_master fakeram_256x64] {
  set clock_pin [$sram findITerm clk]
  if {[$clock_pin getNet] ne "NULL"} {
    error "[$sram getName]: clk was not detached before the clock tree"
  }
  set leaves [read_register_leaves $sram]
  if {![dict size $leaves]} {
    error "[$sram getName]: no flop on its read data to take the clock from"
  }
  set leaf [lindex [lsort -stride 2 -index 1 -integer -decreasing $leaves] 0]
  sram_clock_buffer $sram [[ord::get_db_block] findNet $leaf]
  puts "[$sram getName]: clk beside $leaf ([dict get $leaves $leaf] read register flops)"
}
global_connect

source flow/decoder/scan_restitch.tcl

# port budgets follow the built tree: read the constraints again before repair
set ::clock_tree_built 1
source $::env(DECODER_SDC)
# scan_en and test_mode are constants in every sign-off mode and are left free
# here only for hold repair on the shift paths; their setup at the core period,
# from the core clock's mean arrival to 9,000 enables over the die and into
# the fabric flops, is no path of any mode and would take the repair's effort
set_false_path -setup -from [get_ports {scan_en test_mode}]
# flow margin, in no sign-off mode: the repairs before routing read the
# SRAM clock pin's wire short. Each SRAM's clock buffer stands in its notch
# strip, up to 110 um from the level-4 buffer that drives it; on K40f's route
# that wire took 75 ps at FF, and sign-off read hold -13.6 ps at FF into
# SRAM 0's write data where the global-route repair had left every endpoint
# at +10 ps or more. The repairs here and at global route (which reads this
# stage's constraints) see DECODER_SRAM_HOLD_MARGIN ps more hold uncertainty
# at the SRAMs' clock pins; the timing ECO, which times extracted wires,
# reads the flow constraints without it.
set sram_clock_pins [get_pins -of_objects [get_cells -filter "ref_name == fakeram_256x64"] -filter "name == clk"]
if {[llength $sram_clock_pins] != [llength [insts_of_master fakeram_256x64]]} {
  error "post_cts: [llength $sram_clock_pins] SRAM clock pins found for [llength [insts_of_master fakeram_256x64]] SRAMs"
}
set_clock_uncertainty -hold [expr {10 + $::env(DECODER_SRAM_HOLD_MARGIN)}] $sram_clock_pins

# the SRAM clock pins and the scan order changed the netlist since the last
# estimate
estimate_parasitics -placement

# As the timing ECO does with extracted wires (flow/decoder/clock_split.tcl),
# registers that the tree hung on its upper levels move to the nearest leaf,
# and clock nets whose register clock pins read more than
# DECODER_CLOCK_SPLIT_SLEW ps on this estimate get a second driver. On K40f's
# tree this estimate put 125 register and tile clock pins over 50 ps at SS on
# 23 nets (flow/decoder/clock_slew_probe.tcl), among them the two nets on
# which sign-off read 123 ps at TT (limit 60) and the level-4 net that
# clocked a port register a buffer early; the ECO on its route split 41 nets.
source flow/decoder/clock_split.tcl
puts "post_cts: [clock_releaf] registers moved from upper tree levels to a leaf"
puts "post_cts: [clock_split $::env(DECODER_CLOCK_SPLIT_SLEW) 4] clock nets split"
estimate_parasitics -placement
# the scan hops that the restitch made were never buffered: on K40c hops of
# 100 to 140 um between the fabric calibration registers reached 2.28 ns of
# slew and 96 fF at sign-off
repair_design_helper
repair_timing_helper

# the tiles are cover cells while the repaired cells are legalized, as in
# detailed placement, so the collar cells may move in their notch rows
set_notch_cells PLACED
set tile_master [[ord::get_db] findMaster decoder_tile]
$tile_master setType COVER
detailed_placement {*}$::env(DECODER_LEGALIZE_ARGS)
$tile_master setType BLOCK
