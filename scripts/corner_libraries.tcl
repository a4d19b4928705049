# the kit's libraries of one corner, all three threshold flavours; calls the
# caller's fail on a missing file
proc read_corner_libraries {corner} {
  foreach vt {LVT RVT SLVT} {
    foreach name {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                  SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
      set lib $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_[format $name $vt $corner]
      if {![file readable $lib]} {
        fail "missing $lib"
      }
      read_liberty $lib
    }
  }
}
