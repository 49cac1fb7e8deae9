# ----------------------------------------------------------------------------
# check_taps.tcl  Every row point within 30 um of a tap
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set limit [ord::microns_to_dbu 30.0]

set taps_by_row [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] == "CORE_WELLTAP"} {
    lassign [$inst getLocation] x y
    dict lappend taps_by_row $y $x
  }
}
if {[dict size $taps_by_row] == 0} {
  utl::error FLW 970 "No tap cells"
}

set bad_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  set taps {}
  if {[dict exists $taps_by_row $y]} {
    foreach x [lsort -integer [dict get $taps_by_row $y]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        lappend taps $x
      }
    }
  }
  if {[llength $taps] == 0} {
    lappend bad_rows "[$row getName] (no tap)"
    continue
  }
  set worst [expr {max([lindex $taps 0] - [$box xMin], [$box xMax] - [lindex $taps end])}]
  for {set i 1} {$i < [llength $taps]} {incr i} {
    set worst [expr {max($worst, ([lindex $taps $i] - [lindex $taps [expr {$i - 1}]]) / 2)}]
  }
  if {$worst > $limit} {
    lappend bad_rows "[$row getName] ([ord::dbu_to_microns $worst] um)"
  }
}
if {[llength $bad_rows] > 0} {
  utl::error FLW 971 "[llength $bad_rows] rows with a point over 30 um from a tap: [lrange $bad_rows 0 9]"
}
puts "Taps: [llength [$block getRows]] rows within 30 um of a tap"
