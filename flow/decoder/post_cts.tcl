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

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The SRAM's clock pin (25 fF) is driven at the leaf level of its read
# register's tree, in two stages: a copy of the level-4 buffer above that
# leaf, placed beside it, drives only the wire to the SRAM, and a buffer in
# the collar's strip at the height of the pin drives the pin. On K40e the pin
# hung on the leaf net itself (148 ps of slew at TT); on K43 its buffer hung
# on the level-4 net, up to 110 um from its driver among 16 leaf buffers,
# and 1,300 of its 2,536 hold buffers stood on the SRAM inputs.
proc sram_clock_buffer {sram leaf_net} {
  set block [ord::get_db_block]
  set leaf_buffer [net_driver $leaf_net]
  if {$leaf_buffer eq ""} {
    error "[$sram getName]: leaf net [$leaf_net getName] has no driver"
  }
  set input_net [[$leaf_buffer findITerm A] getNet]
  if {$input_net eq "NULL"} {
    error "[$sram getName]: leaf buffer [$leaf_buffer getName] has no input net"
  }
  set upper [net_driver $input_net]
  if {$upper eq "" || ![string match BUF* [[$upper getMaster] getName]] || [[$upper findITerm A] getNet] eq "NULL"} {
    error "[$sram getName]: the net [$input_net getName] above its leaf is not driven by a tree buffer"
  }
  set id [string map {\\ "" [ _ ] _ . _ / _} [$sram getName]]

  # first stage, beside the level-4 buffer
  set branch [odb::dbInst_create $block [$upper getMaster] clkbuf_sram_branch_$id]
  set branch_net [odb::dbNet_create $block clknet_sram_branch_$id]
  $branch_net setSigType CLOCK
  [$branch findITerm A] connect [[$upper findITerm A] getNet]
  [$branch findITerm Y] connect $branch_net
  lassign [$upper getLocation] upper_x upper_y
  $branch setLocation [expr {$upper_x + [[$upper getMaster] getWidth]}] $upper_y
  $branch setPlacementStatus PLACED

  # second stage, in the collar strip nearest to the pin
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] clkbuf_sram_$id]
  set net [odb::dbNet_create $block clknet_sram_$id]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $branch_net
  [$buffer findITerm Y] connect $net
  [$sram findITerm clk] connect $net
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
  puts "[$sram getName]: clk on [$buffer getName] in [$group getName], fed by [$branch getName] beside [$upper getName]"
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

# Each tile's clock pin gets a buffer of its own in the spine row at the pin,
# on the leaf net that the tree gave the pin. On K43 each macro leaf drove
# two tiles' pins 180 um apart, and the pins read 84 to 111 ps of slew at TT.
# The tile's timing view assumes a sharp edge at its pin, so such a slew
# also delays the tile's registers beyond what the top's timing sees. The
# extra stage moves the tile's registers about one buffer later, towards the
# top's leaf registers, since the tree balanced the pins with the tile's
# insertion delay and then a long wire.
foreach tile [insts_of_master decoder_tile] {
  set block [ord::get_db_block]
  set clock_pin [$tile findITerm clk]
  set leaf_net [$clock_pin getNet]
  if {$leaf_net eq "NULL"} {
    error "[$tile getName]: clk is unconnected after the clock tree"
  }
  set leaf_buffer [net_driver $leaf_net]
  if {$leaf_buffer eq "" || ![string match BUF* [[$leaf_buffer getMaster] getName]]} {
    error "[$tile getName]: clk is not driven by a tree buffer"
  }
  set name [$tile getName]
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] clkbuf_tile_$name]
  set net [odb::dbNet_create $block clknet_tile_$name]
  $net setSigType CLOCK
  $clock_pin disconnect
  [$buffer findITerm A] connect $leaf_net
  [$buffer findITerm Y] connect $net
  $clock_pin connect $net

  # in the spine, against the tile's edge at the pin
  lassign [centre [$clock_pin getBBox]] pin_x pin_y
  set tile_box [$tile getBBox]
  set width [[$buffer getMaster] getWidth]
  set height [[$buffer getMaster] getHeight]
  if {$pin_y - [$tile_box yMin] < [$tile_box yMax] - $pin_y} {
    set y [expr {[$tile_box yMin] - $height}]
  } else {
    set y [$tile_box yMax]
  }
  $buffer setLocation [expr {$pin_x - $width / 2}] $y
  $buffer setPlacementStatus PLACED
  puts "[$tile getName]: clk on [$buffer getName] at ([ord::dbu_to_microns $pin_x], [ord::dbu_to_microns $y]), fed by [$leaf_buffer getName]"
}
global_connect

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

# the new clock buffers changed the netlist since the last estimate
estimate_parasitics -placement

# A tile whose registers the estimate puts more than half a buffer stage
# before the top's registers gets a second stage in front of its pin buffer.
# On K43 the tree balanced tiles 4 to 7 about 40 ps early at SS and tiles 0
# to 3 within 16 ps, so one stage at the pin cannot balance both.
source flow/decoder/clock_balance.tcl
set insertion [clock_balance_insertion $::env(TILE_SLOW_LIB)]
set register_mean [clock_balance_register_mean]
foreach tile [insts_of_master decoder_tile] {
  set block [ord::get_db_block]
  set name [$tile getName]
  set pin_buffer [$block findInst clkbuf_tile_$name]
  set arrival [clock_balance_arrival [get_pins $name/clk]]
  set stage [expr {$arrival - [clock_balance_arrival [get_pins clkbuf_tile_$name/A]]}]
  set difference [expr {$arrival + $insertion - $register_mean}]
  if {$difference > -$stage / 2} {
    puts [format "post_cts: %s registers %+.1f ps from the top's mean, one stage of %.1f ps at the pin" $name $difference $stage]
    continue
  }
  set input [$pin_buffer findITerm A]
  set leaf_net [$input getNet]
  set delay [odb::dbInst_create $block [$pin_buffer getMaster] clkbuf_tile_delay_$name]
  set net [odb::dbNet_create $block clknet_tile_delay_$name]
  $net setSigType CLOCK
  [$delay findITerm A] connect $leaf_net
  [$delay findITerm Y] connect $net
  $input disconnect
  $input connect $net
  lassign [$pin_buffer getLocation] x y
  $delay setLocation [expr {$x + [[$pin_buffer getMaster] getWidth]}] $y
  $delay setPlacementStatus PLACED
  puts [format "post_cts: %s registers %+.1f ps from the top's mean, a second stage of %.1f ps added" $name $difference $stage]
}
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

# the chains follow the leaves as they stand after the splits
source flow/decoder/scan_restitch.tcl
estimate_parasitics -placement
clock_balance_report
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
