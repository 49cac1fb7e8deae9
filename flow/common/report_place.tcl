# ----------------------------------------------------------------------------
# report_place.tcl  Placed setup timing at SS in func, size and congestion
# ----------------------------------------------------------------------------

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(XAE_LIBS) {
  read_liberty $lib
}
read_db $::env(XAE_ODB)
read_sdc $::env(XAE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set report [open $::env(XAE_REPORT) w]

# Cells, threshold mix and utilization
set cells 0
set cell_area 0
set macro_area 0
set by_vt [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set box [$inst getBBox]
    set macro_area [expr {$macro_area + double([$box getDX]) * [$box getDY]}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[$master getType] == "CORE_WELLTAP"} {
    continue
  }
  incr cells
  if {[regexp {_ASAP7_75t_(\w+)$} [$master getName] -> vt]} {
    dict incr by_vt $vt
  }
}
set core [$block getCoreArea]
set free [expr {double([$core dx]) * [$core dy] - $macro_area}]
puts $report "Placed cells        [format %8d $cells] (taps excluded)"
foreach vt [lsort [dict keys $by_vt]] {
  puts $report [format "  %-5s             %8d  %5.1f%%" $vt [dict get $by_vt $vt] [expr {100.0 * [dict get $by_vt $vt] / $cells}]]
}
puts $report [format "Utilization         %8.3f (cells and taps over core less macros)" [expr {$cell_area / $free}]]
puts $report ""

# Setup at the slow corner
puts $report [format "WNS %.1f ps, TNS %.1f ps" [expr {[sta::worst_slack_cmd max] * 1e12}] \
  [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
set failing [llength [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
puts $report "Failing endpoints   $failing"
puts $report ""
puts $report "Worst paths (start, end, slack, cells on the path)"
foreach path [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
  set depth 0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] == "output" && ![get_property $pin is_port]} {
      incr depth
    }
  }
  puts $report [format "  %8.1f ps  %3d cells  %s -> %s" [get_property $path slack] $depth \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $report

report_checks -path_delay max -group_path_count 3 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $::env(XAE_REPORT).paths

# Congestion from a global route of the placed cells, not saved
if {[info exists ::env(XAE_CONGESTION)] && $::env(XAE_CONGESTION)} {
  set_routing_layers -signal M2-$::env(XAE_TOP_LAYER) -clock $::env(XAE_CLOCK_LAYERS)
  set_global_routing_layer_adjustment M2-$::env(XAE_TOP_LAYER) 0.25
  global_route -allow_congestion -congestion_iterations 10 -congestion_report_file $::env(XAE_REPORT).congestion
}
