# ----------------------------------------------------------------------------
# feed_points.tcl  Sign-off supply sources under the bumps
# ----------------------------------------------------------------------------

# Each rail's bumps stand on a 50 um grid, VSS offset by half a pitch in both
# directions. A bump's 16 um pad is given as three points on every M9 strap
# of its net under the pad.
set block [ord::get_db_block]
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die xMax]]
set height [ord::dbu_to_microns [$die yMax]]
set bump_pitch 50.0
set pad 16.0

set report [open $::env(REPORTS_DIR)/feed_points.txt w]
foreach {net_name start} {VDD 25.0 VSS 50.0} {
  set straps {}
  foreach wire [[lindex [[$block findNet $net_name] getSWires] 0] getWires] {
    if {![$wire isVia] && [[$wire getTechLayer] getName] == "M9"} {
      lappend straps [list [ord::dbu_to_microns [expr {([$wire xMin] + [$wire xMax]) / 2}]] \
                           [ord::dbu_to_microns [$wire yMin]] [ord::dbu_to_microns [$wire yMax]]]
    }
  }
  set points {}
  for {set x $start} {$x < $width} {set x [expr {$x + $bump_pitch}]} {
    for {set y $start} {$y < $height} {set y [expr {$y + $bump_pitch}]} {
      foreach strap $straps {
        lassign $strap strap_x low high
        if {abs($strap_x - $x) > $pad / 2} {
          continue
        }
        foreach dy {-6.0 0.0 6.0} {
          set point_y [expr {$y + $dy}]
          if {$point_y > $low && $point_y < $high} {
            lappend points [format {["M9", %.3f, %.3f]} $strap_x $point_y]
          }
        }
      }
    }
  }
  if {[llength $points] == 0} {
    utl::error FLW 1040 "No feed point on $net_name"
  }
  puts $report "sources.$net_name = \[[join $points {, }]\]"
  puts "Supply: [llength $points] feed points on $net_name"
}
close $report
