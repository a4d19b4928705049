source flow/decoder/floorplan_util.tcl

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
  $clock_pin connect [[ord::get_db_block] findNet $leaf]
  puts "[$sram getName]: clk on $leaf ([dict get $leaves $leaf] read register flops)"
}

# port budgets follow the built tree: read the constraints again before repair
set ::clock_tree_built 1
source $::env(DECODER_SDC)
repair_timing_helper
detailed_placement
