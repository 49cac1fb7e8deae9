# ----------------------------------------------------------------------------
# narrow_straps.tcl  Single-track supply straps and their vias
# ----------------------------------------------------------------------------

# pdngen builds no via onto a strap of the layer's minimum width, and no
# wider strap fits between two reserved tracks, so these straps and their
# vias are drawn here. Each strap is one free track of the reserved period.

# Straps on a layer over a box, VDD and VSS at offsets within a pitch, cut
# around the given blockages; returns nothing, adds to the nets' special wires
proc narrow_straps {layer_name box offsets pitch blockages} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set half [expr {[$layer getWidth] / 2}]
  set horizontal [expr {[$layer getDirection] == "HORIZONTAL"}]
  lassign $box lx ly ux uy
  set pitch [ord::microns_to_dbu $pitch]
  foreach {net_name offset} $offsets {
    set net [$block findNet $net_name]
    set swire [lindex [$net getSWires] 0]
    if {$swire == ""} {
      set swire [odb::dbSWire_create $net ROUTED]
    }
    set start [ord::microns_to_dbu $offset]
    set low [expr {$horizontal ? $ly : $lx}]
    set high [expr {$horizontal ? $uy : $ux}]
    set first [expr {$start + int(ceil(double($low + $half - $start) / $pitch)) * $pitch}]
    for {set c $first} {$c + $half <= $high} {incr c $pitch} {
      foreach {from to} [strap_spans [expr {$horizontal ? $lx : $ly}] [expr {$horizontal ? $ux : $uy}] \
                           [expr {$c - $half}] [expr {$c + $half}] $horizontal $blockages] {
        if {$horizontal} {
          odb::dbSBox_create $swire $layer $from [expr {$c - $half}] $to [expr {$c + $half}] STRIPE
        } else {
          odb::dbSBox_create $swire $layer [expr {$c - $half}] $from [expr {$c + $half}] $to STRIPE
        }
      }
    }
  }
}

# Pieces of a strap left between blockages (boxes in DBU)
proc strap_spans {from to low high horizontal blockages} {
  set cuts {}
  foreach blockage $blockages {
    lassign $blockage bx1 by1 bx2 by2
    if {$horizontal && $by1 < $high && $by2 > $low} {
      lappend cuts [list $bx1 $bx2]
    } elseif {!$horizontal && $bx1 < $high && $bx2 > $low} {
      lappend cuts [list $by1 $by2]
    }
  }
  set spans {}
  set position $from
  foreach cut [lsort -integer -index 0 $cuts] {
    lassign $cut a b
    if {$a > $position} {
      lappend spans $position $a
    }
    set position [expr {max($position, $b)}]
  }
  if {$position < $to} {
    lappend spans $position $to
  }
  return $spans
}

# Whether a via at (x, y) keeps its metal on each layer inside the shapes
# that it joins. A via whose enclosure juts out of a strap's end or edge
# bends the metal there (M5.AUX.3 to M7.AUX.3: 140 markers in run
# first-pass, where straps ended on a crossing strap or on a partition's
# pin).
proc via_fits {via x y lower_name lower upper_name upper} {
  foreach box [$via getBoxes] {
    set name [[$box getTechLayer] getName]
    if {$name == $lower_name} {
      set shape $lower
    } elseif {$name == $upper_name} {
      set shape $upper
    } else {
      continue
    }
    lassign $shape sx1 sy1 sx2 sy2
    if {$x + [$box xMin] < $sx1 || $x + [$box xMax] > $sx2 || $y + [$box yMin] < $sy1 || $y + [$box yMax] > $sy2} {
      return 0
    }
  }
  return 1
}

# Via centres in a crossing: its middle, and with a cut pitch a row along
# its longer side
proc via_sites {x1 y1 x2 y2 cut_pitch} {
  set x [expr {($x1 + $x2) / 2}]
  set y [expr {($y1 + $y2) / 2}]
  set sites [list $x $y]
  if {$cut_pitch <= 0} {
    return $sites
  }
  set along_x [expr {$x2 - $x1 > $y2 - $y1}]
  set reach [expr {($along_x ? $x2 - $x1 : $y2 - $y1) / 2}]
  for {set step $cut_pitch} {$step < $reach} {incr step $cut_pitch} {
    if {$along_x} {
      lappend sites [expr {$x - $step}] $y [expr {$x + $step}] $y
    } else {
      lappend sites $x [expr {$y - $step}] $x [expr {$y + $step}]
    }
  }
  return $sites
}

# Vias wherever a net's shapes on two adjacent layers cross, extra lower
# shapes (a hardened block's pins) included, and where the via's metal
# stays inside both. A cut pitch in microns gives a crossing a row of cuts
# along its length instead of one.
proc narrow_vias {net_name lower_name upper_name via_name {extra_lower {}} {cut_pitch 0}} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set via [$tech findVia $via_name]
  set net [$block findNet $net_name]
  set swire [lindex [$net getSWires] 0]
  set lower $extra_lower
  set upper {}
  foreach wire [$swire getWires] {
    if {[$wire isVia]} {
      continue
    }
    set name [[$wire getTechLayer] getName]
    set box [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
    if {$name == $lower_name} {
      lappend lower $box
    } elseif {$name == $upper_name} {
      lappend upper $box
    }
  }
  set pitch [ord::microns_to_dbu $cut_pitch]
  set count 0
  foreach a $lower {
    lassign $a ax1 ay1 ax2 ay2
    foreach b $upper {
      lassign $b bx1 by1 bx2 by2
      set x1 [expr {max($ax1, $bx1)}]
      set x2 [expr {min($ax2, $bx2)}]
      set y1 [expr {max($ay1, $by1)}]
      set y2 [expr {min($ay2, $by2)}]
      if {$x1 >= $x2 || $y1 >= $y2} {
        continue
      }
      foreach {x y} [via_sites $x1 $y1 $x2 $y2 $pitch] {
        if {[via_fits $via $x $y $lower_name $a $upper_name $b]} {
          odb::dbSBox_create $swire $via $x $y STRIPE
          incr count
        }
      }
    }
  }
  return $count
}

# Block pins on a net's straps of one layer, for the level above
proc strap_pins {net_name layer_name use} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm == "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setSigType $use
  $bterm setIoType INOUT
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set pin [odb::dbBPin_create $bterm]
  foreach wire [[lindex [$net getSWires] 0] getWires] {
    if {![$wire isVia] && [[$wire getTechLayer] getName] == $layer_name} {
      odb::dbBox_create $pin $layer [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]
    }
  }
  $pin setPlacementStatus FIRM
}

# A net's pin shapes on one layer of the hardened blocks of a master, in DBU
proc block_pin_boxes {master_name net_name layer_name} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getName] != $master_name} {
      continue
    }
    set box [$inst getBBox]
    set orient [$inst getOrient]
    foreach mpin [[$master findMTerm $net_name] getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[[$shape getTechLayer] getName] != $layer_name} {
          continue
        }
        set x1 [$shape xMin]
        set x2 [$shape xMax]
        set y1 [$shape yMin]
        set y2 [$shape yMax]
        if {$orient in {MY R180}} {
          lassign [list [expr {[$box xMax] - $x2}] [expr {[$box xMax] - $x1}]] x1 x2
        } else {
          lassign [list [expr {[$box xMin] + $x1}] [expr {[$box xMin] + $x2}]] x1 x2
        }
        if {$orient in {MX R180}} {
          lassign [list [expr {[$box yMax] - $y2}] [expr {[$box yMax] - $y1}]] y1 y2
        } else {
          lassign [list [expr {[$box yMin] + $y1}] [expr {[$box yMin] + $y2}]] y1 y2
        }
        lappend boxes [list $x1 $y1 $x2 $y2]
      }
    }
  }
  return $boxes
}
