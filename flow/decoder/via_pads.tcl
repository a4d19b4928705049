# ASAP7 PDK Design Rule Manual, M4.W.3: the vertical width of M4 may not be
# an even multiple of its least width. pdngen sizes the M4 pad of each via
# between an SRAM's M4 supply pin and an M5 strap to their overlap, 96 nm
# tall (four widths), and the SRAM's own M4 is not in the layout. Each block
# via of the supply nets whose M4 pad is an even number of widths tall is
# replaced by a copy whose pad is one width shorter, about the same centre
# (72 nm: 24 nm of enclosure above and below the cuts, against the manual's
# 11); the pad still lies inside the pin, and only metal is taken away, so
# the routed wires keep their spacing.
proc odd_m4_pads {} {
  set block [ord::get_db_block]
  set m4 [[ord::get_db_tech] findLayer M4]
  set width [$m4 getWidth]
  set replacement [dict create]
  foreach via [$block getVias] {
    foreach box [$via getBoxes] {
      set height [expr {[$box yMax] - [$box yMin]}]
      if {[$box getTechLayer] eq $m4 && $height >= 2 * $width && $height % (2 * $width) == 0} {
        dict set replacement [$via getName] $via
      }
    }
  }
  set vias [dict create]
  dict for {name via} $replacement {
    set copy [odb::dbVia_create $block "${name}_odd_m4"]
    foreach box [$via getBoxes] {
      set y1 [$box yMin]
      set y2 [$box yMax]
      if {[$box getTechLayer] eq $m4} {
        set y1 [expr {$y1 + $width / 2}]
        set y2 [expr {$y2 - $width / 2}]
      }
      odb::dbBox_create $copy [$box getTechLayer] [$box xMin] $y1 [$box xMax] $y2
    }
    dict set vias $via $copy
  }
  set count 0
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia] && [dict exists $vias [$sbox getBlockVia]]} {
          set copy [dict get $vias [$sbox getBlockVia]]
          lassign [$sbox getViaXY] x y
          set type [$sbox getWireShapeType]
          odb::dbSBox_destroy $sbox
          odb::dbSBox_create $swire $copy $x $y $type
          incr count
        }
      }
    }
  }
  puts "via_pads: [dict size $vias] via definitions with an even M4 pad, $count placements replaced"
}
odd_m4_pads
