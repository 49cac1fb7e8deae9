# ----------------------------------------------------------------------------
# edge_registers.tcl  Output registers held at the edge of their ports
# ----------------------------------------------------------------------------

# The broadcast and the rows leave the partition from registers at its east
# edge, so that a hop to the next partition is one channel and one partition
# wide. Left free, the placer put the broadcast registers beside the tile
# loader, 126 um from their pins, and their outputs missed setup by 30 ps in
# run clean-7951471. The registers that drive an output port through
# buffers and inverters alone are placed in the free rows along the port's
# edge, each in the band of rows nearest its port. The west edge has one
# such register, row_in_ready's: left free it stood at the row stage in the
# south-east corner, 200 um from its pin, and its output missed setup by
# 10.1 ps in run clean-a666eee.
set block [ord::get_db_block]
set core  [$block getCoreArea]
set site  [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

proc signal_pins {inst direction} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
      continue
    }
    if {[[$iterm getMTerm] getIoType] eq $direction} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

# Rows of a band that reach the edge; those beside a macro's halo stop short
# of it
proc edge_rows {block side low high reach} {
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $low && [$box yMax] <= $high
        && (($side eq "east" && [$box xMax] >= $reach) || ($side eq "west" && [$box xMin] <= $reach))} {
      dict set rows [$box yMin] $row
    }
  }
  return [lmap y [lsort -integer [dict keys $rows]] {dict get $rows $y}]
}

foreach side {east west} {
  # Registers behind the side's output ports, with the height of their port
  set registers {}
  set ports 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
      continue
    }
    set box [$bterm getBBox]
    if {($side eq "east" && [$box xMax] < [$core xMax]) || ($side eq "west" && [$box xMin] > [$core xMin])} {
      continue
    }
    incr ports
    set inst [net_driver [$bterm getNet]]
    while {$inst ne "NULL" && ![[$inst getMaster] isSequential]} {
      set inputs [signal_pins $inst INPUT]
      if {[llength $inputs] != 1 || [llength [signal_pins $inst OUTPUT]] != 1} {
        set inst "NULL"
        break
      }
      set inst [net_driver [[lindex $inputs 0] getNet]]
    }
    if {$inst ne "NULL" && ![dict exists $registers $inst]} {
      dict set registers $inst [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  if {$ports == 0 || [dict size $registers] == 0} {
    utl::error FLW 1040 "Edge registers: $ports $side output ports, [dict size $registers] registers behind them"
  }

  # Free bands of rows along the edge, between the macros (with their halos)
  # that reach within a quarter of the core of it
  set widest [expr {[$core dx] / 4}]
  set blocked {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set halo [$inst getHalo]
    set margin [expr {$halo eq "NULL" ? 0 : max([$halo yMin], [$halo yMax])}]
    if {($side eq "east" && [$box xMax] > [$core xMax] - $widest) || ($side eq "west" && [$box xMin] < [$core xMin] + $widest)} {
      lappend blocked [list [expr {[$box yMin] - $margin}] [expr {[$box yMax] + $margin}]]
    }
  }
  set bands {}
  set y [$core yMin]
  foreach span [lsort -integer -index 0 $blocked] {
    lassign $span low high
    set low  [expr {$row_height * (($low - [$core yMin]) / $row_height) + [$core yMin]}]
    if {$low - $y >= 4 * $row_height} {
      lappend bands [list $y $low]
    }
    set y [expr {max($y, $row_height * (($high - [$core yMin] + $row_height - 1) / $row_height) + [$core yMin])}]
  }
  if {[$core yMax] - $y >= 4 * $row_height} {
    lappend bands [list $y [$core yMax]]
  }

  if {[llength $bands] == 0} {
    utl::error FLW 1041 "Edge registers: no free rows along the $side edge"
  }

  # Each register goes to the band nearest its port
  set members {}
  dict for {inst port_y} $registers {
    set best -1
    set best_distance 0
    foreach band $bands {
      lassign $band low high
      set distance [expr {$port_y < $low ? $low - $port_y : ($port_y > $high ? $port_y - $high : 0)}]
      if {$best < 0 || $distance < $best_distance} {
        set best [lsearch -exact $bands $band]
        set best_distance $distance
      }
    }
    dict lappend members $best $inst
  }

  # Rows of each band, filled from the edge inward in the order of the
  # ports. Each register takes its padded width divided by XAE_EAST_DENSITY,
  # which leaves room beside it for its output inverter and buffer. The
  # registers stay fixed through global placement, whose own regions count
  # every macro whole and diverge here (GPL-0305), and post_global_place.tcl
  # frees them again.
  set density $::env(XAE_EAST_DENSITY)
  set fixed_spans {}
  foreach inst [$block getInsts] {
    set status [$inst getPlacementStatus]
    if {$status ni {FIRM LOCKED COVER} || [[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    dict lappend fixed_spans [$box yMin] [list [$box xMin] [$box xMax]]
  }


  set placed 0
  dict for {index insts} $members {
    lassign [lindex $bands $index] low high
    set rows [edge_rows $block $side $low $high [expr {$side eq "east" ? [$core xMax] - $site_width : [$core xMin] + $site_width}]]
    if {[llength $rows] == 0} {
      utl::error FLW 1042 "Edge registers: no $side row between [ord::dbu_to_microns $low] and [ord::dbu_to_microns $high] um"
    }
    set insts [lsort -command [list apply {{registers a b} {
      expr {[dict get $registers $a] - [dict get $registers $b]}
    }} $registers] $insts]
    set per_row [expr {int(ceil(double([llength $insts]) / [llength $rows]))}]
    set inmost [expr {$side eq "east" ? [$core xMax] : [$core xMin]}]
    for {set r 0} {$r < [llength $rows]} {incr r} {
      set row [lindex $rows $r]
      set box [$row getBBox]
      set origin [$box xMin]
      set end [$box xMax]
      set y [$box yMin]
      set blocked [expr {[dict exists $fixed_spans $y] ? [dict get $fixed_spans $y] : {}}]
      set cursor [expr {$side eq "east" ? $end - $site_width : $origin + $site_width}]
      foreach inst [lrange $insts [expr {$r * $per_row}] [expr {($r + 1) * $per_row - 1}]] {
        set width [[$inst getMaster] getWidth]
        set step [expr {int(ceil(($width + 2.0 * $site_width) / $density / $site_width)) * $site_width}]
        while 1 {
          if {$side eq "east"} {
            set x [expr {$origin + (($cursor - $width - $origin) / $site_width) * $site_width}]
          } else {
            set x [expr {$origin + (($cursor - $origin + $site_width - 1) / $site_width) * $site_width}]
          }
          set clash 0
          foreach span $blocked {
            lassign $span from to
            if {$x - $site_width < $to && $x + $width + $site_width > $from} {
              set cursor [expr {$side eq "east" ? $from - $site_width : $to + $site_width}]
              set clash 1
              break
            }
          }
          if {!$clash} {
            break
          }
        }
        if {$x < $origin || $x + $width > $end} {
          utl::error FLW 1043 "Edge registers: $side row at [ord::dbu_to_microns $y] um is full"
        }
        $inst setOrient [$row getOrient]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        odb::dbBoolProperty_create $inst xae_held 1
        if {$side eq "east"} {
          set cursor [expr {$x + $width - $step}]
          set inmost [expr {min($inmost, $x)}]
        } else {
          set cursor [expr {$x + $step}]
          set inmost [expr {max($inmost, $x + $width)}]
        }
        incr placed
      }
    }
    # The channel between two memories of the east column is a soft placement
    # blockage. Global placement pushed the registers' inverters and buffers
    # 50 um west out of it, so the blockage gives way to twice the registers'
    # strip.
    if {$side eq "east"} {
      set free_x [expr {[$core xMax] - 2 * ([$core xMax] - $inmost)}]
    } else {
      set free_x [expr {[$core xMin] + 2 * ($inmost - [$core xMin])}]
    }
    foreach blockage [$block getBlockages] {
      set box [$blockage getBBox]
      if {[$box yMin] >= $high || [$box yMax] <= $low} {
        continue
      }
      if {$side eq "east"} {
        if {[$box xMax] <= $free_x} {
          continue
        }
        set kept [list [$box xMin] [$box yMin] $free_x [$box yMax]]
      } else {
        if {[$box xMin] >= $free_x} {
          continue
        }
        set kept [list $free_x [$box yMin] [$box xMax] [$box yMax]]
      }
      set soft [$blockage isSoft]
      odb::dbBlockage_destroy $blockage
      if {[lindex $kept 2] > [lindex $kept 0]} {
        set blockage [odb::dbBlockage_create $block {*}$kept]
        if {$soft} {
          $blockage setSoft
        }
        puts [format "Edge registers: placement blockage cut back to %.2f um" [ord::dbu_to_microns $free_x]]
      } else {
        puts "Edge registers: placement blockage over rows [ord::dbu_to_microns $low] to [ord::dbu_to_microns $high] um removed"
      }
    }
    puts [format "Edge registers: %d %s registers in rows %.2f to %.2f um, %d a row, to %.2f um from the edge" \
      [llength $insts] $side [ord::dbu_to_microns $low] [ord::dbu_to_microns $high] $per_row \
      [ord::dbu_to_microns [expr {abs($inmost - ($side eq "east" ? [$core xMax] : [$core xMin]))}]]]
  }
  puts "Edge registers: $placed registers behind $ports $side output ports, held for global placement"
}
