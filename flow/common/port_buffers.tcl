# ----------------------------------------------------------------------------
# port_buffers.tcl  Input port buffers midway to far loads
# ----------------------------------------------------------------------------

# A broadcast input crosses the partition to its register at the east edge.
# Global placement is free to put the port's buffer anywhere on that line,
# and in run clean-8a1558f it put a few beside the register, so the port's
# driver saw 150 um of M4. The flow estimated 198 ps of slew at the buffer's
# input and sign-off read 325 ps (limit 320 ps), the extracted wire
# capacitance being 39 fF against 26 fF estimated. A port buffer that stands
# farther than XAE_PORT_BUFFER_REACH um from its pin, with loads as far,
# moves to the midpoint between the pin and its loads, which splits the
# wire in two. Detailed placement finds it a legal site.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set reach [expr {$::env(XAE_PORT_BUFFER_REACH) * $dbu}]

set moved 0
set longest 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [set net [$bterm getNet]] eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    continue
  }
  set buffer [[lindex $iterms 0] getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} {
    continue
  }

  set box [$bterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  lassign [[lindex $iterms 0] getAvgXY] found buffer_x buffer_y
  if {abs($buffer_x - $pin_x) + abs($buffer_y - $pin_y) <= $reach} {
    continue
  }

  # Mean position of the buffer's loads
  set sum_x 0
  set sum_y 0
  set loads 0
  foreach iterm [$buffer getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[$load getInst] == $buffer || ![$load isInputSignal]} {
        continue
      }
      lassign [$load getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
      incr loads
    }
  }
  if {$loads == 0} {
    continue
  }
  set load_x [expr {$sum_x / $loads}]
  set load_y [expr {$sum_y / $loads}]
  set span [expr {abs($load_x - $pin_x) + abs($load_y - $pin_y)}]
  if {$span <= $reach} {
    continue
  }

  set master [$buffer getMaster]
  set x [expr {($pin_x + $load_x) / 2 - [$master getWidth] / 2}]
  set y [expr {($pin_y + $load_y) / 2 - [$master getHeight] / 2}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set longest [expr {max($longest, $span)}]
  incr moved
}
puts [format "Port buffers: %d moved midway to their loads, longest span %.1f um" $moved [expr {double($longest) / $dbu}]]
