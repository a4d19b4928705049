set out $::env(VIEWS_DIR)
set work $::env(VIEWS_WORK)
set view $::env(VIEWS_VIEW)
file mkdir $out $work

# abstract: write_abstract_lef obstructs each used layer over the bounding box
# of its shapes, which ends short of the die's north edge, so every
# obstruction is widened to the whole die. The block is a rectangle, so the
# OVERLAP layer, which the kit's technology LEF leaves out, is dropped.
if {$view eq "lef"} {
  read_db $::env(VIEWS_ODB)
  set die [[ord::get_db_block] getDieArea]
  set outline [lmap corner [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { ord::dbu_to_microns $corner }]
  write_abstract_lef -bloat_occupied_layers $work/decoder.full.lef

  set in [open $work/decoder.full.lef]
  set lef [open $out/decoder.lef w]
  set in_obstruction 0
  set layer ""
  while {[gets $in line] >= 0} {
    set word [string trim $line]
    if {$word eq "OBS"} {
      set in_obstruction 1
    } elseif {$in_obstruction && $word eq "END"} {
      set in_obstruction 0
    } elseif {$in_obstruction && [regexp {^LAYER\s+(\S+)\s*;} $word -> layer]} {
      if {$layer eq "OVERLAP"} {
        continue
      }
    } elseif {$in_obstruction && [regexp {^(\s*)RECT\s} $line -> indent]} {
      if {$layer ne "OVERLAP"} {
        puts $lef "${indent}RECT  $outline ;"
      }
      continue
    }
    puts $lef $line
  }
  close $in
  close $lef
  exit
}

# timing views, one corner a session: with several corners loaded, the fast
# view gets the slow clock-to-output. The SRAM has only its typical view, which
# every corner reads.
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set kit_corner [dict get {slow SS typical TT fast FF} $view]
define_corners $view
foreach vt {R L SL} {
  foreach name [list AO_${vt}VT_${kit_corner}_nldm_211120.lib.gz INVBUF_${vt}VT_${kit_corner}_nldm_220122.lib.gz \
                  OA_${vt}VT_${kit_corner}_nldm_211120.lib.gz SEQ_${vt}VT_${kit_corner}_nldm_220123.lib \
                  SIMPLE_${vt}VT_${kit_corner}_nldm_211120.lib.gz] {
    read_liberty -corner $view $kit/asap7sc7p5t_$name
  }
}
read_liberty -corner $view $kit/fakeram_256x64.lib
read_liberty -corner $view $::env(VIEWS_TILE_DIR)/decoder_tile_$view.lib

# sign-off's layout: its SPEF names the nets as that database does, and the
# flow's database escapes the slashes of some instance names
read_db $::env(VIEWS_ODB)
set spef $::env(VIEWS_SPEF)
# the extraction writes | as its divider
sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
read_spef -corner $view $spef
sta::set_path_divider /

# func constraints without the driving cell, which write_timing_model would
# count into every arc, and without the output loads, which it would add to
# every index of an output's table (flow/decoder_tile/abstract.tcl)
set in [open constraints/decoder/func.sdc]
set sdc [open $work/views_$view.sdc w]
while {[gets $in line] >= 0} {
  if {![regexp {^\s*(set_driving_cell|set_load)\M} $line]} {
    puts $sdc $line
  }
}
close $in
close $sdc

# port budgets from the routed tree's mean arrival
set ::clock_tree_built 1
read_sdc $work/views_$view.sdc
set_propagated_clock [all_clocks]
write_timing_model -library_name decoder_$view $out/decoder_$view.lib
