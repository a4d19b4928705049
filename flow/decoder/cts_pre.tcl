# the tree builder would give the SRAMs a macro tree of their own, clocked well
# before their collars; their clock pins leave the clock net while it builds,
# and post_cts.tcl gives each a buffer beside the leaf buffer of its read
# register
source flow/decoder/floorplan_util.tcl

# margins of the repairs of design from here on (config.mk)
set ::env(SLEW_MARGIN) $::env(DECODER_REPAIR_MARGIN)
set ::env(CAP_MARGIN) $::env(DECODER_REPAIR_MARGIN)
source flow/decoder/notch_cells.tcl

foreach sram [insts_of_master fakeram_256x64] {
  set clock_pin [$sram findITerm clk]
  if {[$clock_pin getNet] eq "NULL"} {
    error "[$sram getName]: clk is unconnected before the clock tree"
  }
  $clock_pin disconnect
  puts "[$sram getName]: clk detached for the clock tree"
}

# the platform's clock wire estimate is 51 ohm/um; the tree runs on M4 to M7
set_wire_rc -clock -layer M5

set_notch_cells FIRM

# The tree builder drops buffers over the tiles, where no row lies, and the
# channels and strips carry no rows (flow/decoder/keepout.tcl), so the nearest
# row can lie more than the legalizer's default reach (500 sites, 100 rows)
# away. The stage's own legalization after the tree takes no arguments, so a
# call without them gets the placement stage's reach.
#
# The legalizer also takes a tile as its bounding box, notch included, and
# the notch strips are exclusive regions of the collars: on K40e the leaf
# buffers of the collar registers went to the first free row outside the
# tile's box, 20 um east of the strip and 3 to 40 um below its registers,
# and sign-off read 127 to 175 ps of clock slew at TT (limit 60) on their
# 25 um of M4 and 30 um of M3. A clock buffer that drives mostly one collar's
# cells joins that collar's group, and the tiles are cover cells while the
# legalizer runs, so the buffer stays in the strip beside its registers.
proc notch_clock_buffers {} {
  set block [ord::get_db_block]
  set group_of [dict create]
  foreach group [$block getGroups] {
    if {![string match notch_* [$group getName]]} continue
    foreach inst [$group getInsts] {
      dict set group_of [$inst getName] $group
    }
  }
  set joined 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]] || [$inst getGroup] ne "NULL"} continue
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set votes [dict create]
    set loads 0
    foreach load [[$output getNet] getITerms] {
      if {![$load isInputSignal]} continue
      incr loads
      set name [[$load getInst] getName]
      if {[dict exists $group_of $name]} {
        dict incr votes [[dict get $group_of $name] getName]
      }
    }
    foreach {group_name count} $votes {
      if {2 * $count > $loads} {
        set group [$block findGroup $group_name]
        $group addInst $inst
        dict set group_of [$inst getName] $group
        incr joined
        puts "notch clock buffer: [$inst getName] joins $group_name ($count of $loads loads)"
        # the tree's dummy loads on that leaf go with it: left out, they
        # were legalized outside the tile's box, 60 um from their buffer
        foreach load [[$output getNet] getITerms] {
          set dummy [$load getInst]
          if {[$load isInputSignal] && [string match clkload* [$dummy getName]] && [$dummy getGroup] eq "NULL"} {
            $group addInst $dummy
            puts "notch clock buffer: [$dummy getName] joins $group_name with [$inst getName]"
          }
        }
      }
    }
  }
  return $joined
}

if {[info commands decoder_detailed_placement] eq ""} {
  rename detailed_placement decoder_detailed_placement
  proc detailed_placement {args} {
    if {[llength $args] == 0} {
      set args $::env(DECODER_LEGALIZE_ARGS)
    }
    puts "notch clock buffers: [notch_clock_buffers] joined their collar's group"
    set tile_master [[ord::get_db] findMaster decoder_tile]
    $tile_master setType COVER
    set failed [catch {decoder_detailed_placement {*}$args} message]
    $tile_master setType BLOCK
    if {$failed} {
      error $message
    }
  }
}
