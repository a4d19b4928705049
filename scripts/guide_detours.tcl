# Detours of the global route: for each signal net with guides, how far the
# guides reach beyond the bounding box of the net's pins (the sum over the
# four sides, in um), as a histogram and the ten worst nets. A net routed
# within its pins' box reads 0 to 5 um (a guide is a whole routing cell).
#   DETOUR_DB   database with global-route guides (5_1_grt.odb or later)
# openroad -exit -no_init scripts/guide_detours.tcl
if {![info exists ::env(DETOUR_DB)]} {
  error "guide_detours: DETOUR_DB is not set"
}
read_db $::env(DETOUR_DB)
set block [ord::get_db_block]
set bins {0-5 0 5-20 0 20-50 0 50+ 0}
set worst {}
set with_guides 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set guides [$net getGuides]
  if {![llength $guides]} continue
  incr with_guides
  set xs {}
  set ys {}
  foreach pin [concat [$net getITerms] [$net getBTerms]] {
    set box [$pin getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  set gx {}
  set gy {}
  foreach guide $guides {
    set box [$guide getBox]
    lappend gx [$box xMin] [$box xMax]
    lappend gy [$box yMin] [$box yMax]
  }
  set beyond [expr {(max(0, [tcl::mathfunc::min {*}$xs] - [tcl::mathfunc::min {*}$gx])
    + max(0, [tcl::mathfunc::max {*}$gx] - [tcl::mathfunc::max {*}$xs])
    + max(0, [tcl::mathfunc::min {*}$ys] - [tcl::mathfunc::min {*}$gy])
    + max(0, [tcl::mathfunc::max {*}$gy] - [tcl::mathfunc::max {*}$ys])) / double([$block getDbUnitsPerMicron])}]
  if {$beyond < 5} {
    dict incr bins 0-5
  } elseif {$beyond < 20} {
    dict incr bins 5-20
  } elseif {$beyond < 50} {
    dict incr bins 20-50
  } else {
    dict incr bins 50+
  }
  if {$beyond >= 20} {
    lappend worst [list [$net getName] [format %.1f $beyond]]
  }
}
if {$with_guides == 0} {
  error "guide_detours: no net of $::env(DETOUR_DB) has guides"
}
puts "guide_detours: $with_guides nets with guides; reach beyond the pins' box (um): $bins"
foreach entry [lrange [lsort -real -decreasing -index 1 $worst] 0 9] {
  puts "guide_detours:   [lindex $entry 0] [lindex $entry 1] um"
}
