# Shared by the ECO stages on the routed top (flow/decoder/eco_timing.tcl and
# flow/decoder/eco_vt_hold.tcl).

# both corners of the kit with the SRAM's view and the tile's view of the
# same corner
proc eco_read_libraries {platform} {
  define_corners slow fast
  foreach {corner kit tile} {slow SS slow fast FF fast} {
    foreach lib [glob $platform/lib/NLDM/*_${kit}_nldm*.lib*] {
      read_liberty -corner $corner $lib
    }
    read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x64.lib
    read_liberty -corner $corner build/decoder_tile/abstract/decoder_tile_$tile.lib
  }
}

# extract_parasitics keeps its result in the extractor: the timer reads it
# only from a SPEF, once for each corner (an earlier version of the timing
# ECO timed and repaired with no wire at all, 0 fF of wire on every net, and
# printed worst setup +329 ps and hold -53.6 ps on K40e's route, against
# sign-off's +18.9 and -10.5)
proc eco_extract_spef {platform spef} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}
