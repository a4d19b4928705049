# hold buffers of a top database by the pins they end at, and the scan hops
# between flops on different clock nets; ODB names the database
read_db $::env(ODB)
set block [ord::get_db_block]

proc is_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match BUF* $master] || [string match HB* $master]}]
}

# endpoints reached from each hold buffer, through any logic
set classes [dict create]
set total 0
foreach inst [$block getInsts] {
  if {![regexp {(^|/)hold[0-9]+$} [$inst getName]]} continue
  incr total
  set kinds {}
  set frontier [list [[$inst findITerm Y] getNet]]
  for {set depth 0} {$depth < 30 && [llength $frontier]} {incr depth} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        set master [[$load getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {$master eq "fakeram_256x64"} {
          lappend kinds sram
        } elseif {$master eq "decoder_tile"} {
          lappend kinds tile
        } elseif {[$load findITerm CLK] ne "NULL"} {
          lappend kinds [expr {$pin eq "SI" ? "scan" : "register"}]
        } else {
          foreach output [$load getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
      if {[llength [$net getBTerms]]} {
        lappend kinds port
      }
    }
    set frontier [lrange [lsort -unique $next] 0 40]
  }
  dict incr classes [join [lsort -unique $kinds] +]
}
puts "hold_buffer_probe: $total hold buffers"
foreach {kind count} $classes {
  puts "hold_buffer_probe: $count end at $kind"
}

# scan hops: the flop that drives each scan input, through buffers
set hops 0
set crossing 0
set crossing_buffers 0
foreach inst [$block getInsts] {
  set input [$inst findITerm SI]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} continue
  set net [$input getNet]
  set buffers 0
  set source ""
  for {set depth 0} {$depth < 20} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} break
    if {[is_buffer $driver]} {
      incr buffers
      set net [[$driver findITerm A] getNet]
      continue
    }
    set source $driver
    break
  }
  if {$source eq "" || [$source findITerm CLK] eq "NULL"} continue
  incr hops
  if {[[[$source findITerm CLK] getNet] getName] ne [[[$inst findITerm CLK] getNet] getName]} {
    incr crossing
    incr crossing_buffers $buffers
  }
}
puts "hold_buffer_probe: $hops scan hops, $crossing between clock nets with $crossing_buffers buffers on them"
