# ----------------------------------------------------------------------------
# post_global_route.tcl  Design rules repaired again after hold repair
# ----------------------------------------------------------------------------

# The stage repairs design rules before timing, and a hold buffer then
# drives whatever load its endpoint had. In run clean-a594483 a BUFx2 hold
# buffer drove 30 fF of memory write data over 48 um, 453 ps of slew at SS.
# Design rules are repaired once more on the global routes, and the cells
# that moved are routed again.
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/grt_drv_after_hold.rpt
puts "Design rules after hold repair: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance"

# The routed slew came out up to 31% over global routing's estimate on one
# net of 75 score lane pins (334.9 ps at SS in run trial-cebcff9, after a
# repair at the flow's 20% margin), so this repair keeps a margin of its own
set ::env(SLEW_MARGIN) $::env(XAE_GRT_SLEW_MARGIN)
global_route -start_incremental

# A scan enable net of many loads came out much slower once routed than on
# the global routes (74 loads, 203.6 to 344.1 ps, run resume-9644a44). The
# nets of the scan enable's buffer tree are cut into groups of at most
# XAE_SCAN_ENABLE_FANOUT loads by location, each on a buffer of its own,
# ahead of the design repair. The enable holds still in the functional mode.
proc scan_enable_groups {loads limit} {
  if {[llength $loads] <= $limit} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [scan_enable_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                 [scan_enable_groups [lrange $sorted $half end] $limit]]
}
set enable_nets [get_nets [[[[ord::get_db_block] findBTerm scan_en] getNet] getName]]
set enable_buffers 0
while {[llength $enable_nets] > 0} {
  set net [lindex $enable_nets 0]
  set enable_nets [lrange $enable_nets 1 end]
  set loads {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_property [$pin instance] liberty_cell]
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
      foreach output [get_pins -of_objects [$pin instance] -filter "direction == output"] {
        lappend enable_nets [get_nets -of_objects $output]
      }
    } elseif {![[$inst getMaster] isBlock]} {
      lassign [$inst getLocation] x y
      lappend loads [list $pin [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    }
  }
  set groups [scan_enable_groups $loads $::env(XAE_SCAN_ENABLE_FANOUT)]
  if {[llength $groups] < 2} {
    continue
  }
  foreach group $groups {
    set x 0.0
    set y 0.0
    foreach load $group {
      set x [expr {$x + [lindex $load 1] / [llength $group]}]
      set y [expr {$y + [lindex $load 2] / [llength $group]}]
    }
    insert_buffer -buffer_cell $::env(XAE_PORT_BUFFER) -net $net -load_pins [lmap load $group {lindex $load 0}] \
      -location [list $x $y] -buffer_name scan_enable_$enable_buffers -net_name scan_enable_net_$enable_buffers
    incr enable_buffers
  }
  puts "Scan enable: [get_full_name $net] of [llength $loads] loads cut in [llength $groups]"
}
puts "Scan enable: $enable_buffers buffers"

repair_design_helper

# Timing repair can take a port's own buffer away: it took the one on the
# partition's scan_in[6] once the chain's first flop lay far from the west
# edge (run trial-cebcff9). Each signal input that drives anything but one
# buffer gets one again, at its pin.
set block [ord::get_db_block]
set restored 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] == 0} {
    continue
  }
  if {[llength $loads] == 1} {
    set cell [sta::find_liberty_cell [[[[lindex $loads 0] getInst] getMaster] getName]]
    if {$cell ne "NULL" && [$cell is_buffer]} {
      continue
    }
  }
  set box [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
  insert_buffer -buffer_cell $::env(XAE_PORT_BUFFER) -net [get_nets [$net getName]] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name port_buffer_$restored -net_name port_net_$restored
  puts "Ports: [$bterm getName] has its own buffer again"
  incr restored
}

detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_hold_design.rpt

estimate_parasitics -global_routing
puts "Design rules repaired again: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance"

# The cells that the repair moved are routed again, and a net can come back
# longer than before it: in run clean-1aacbcd one encoder net of 30 loads
# over 70 um, untouched by the repair, went from within the limit to 26
# slew misses once its cells had moved. Such nets are repaired on their new
# routes, a pass at a time, until none is left.
for {set pass 1} {$pass <= 3} {incr pass} {
  if {[sta::max_slew_violation_count] == 0 && [sta::max_capacitance_violation_count] == 0} {
    break
  }
  global_route -start_incremental
  repair_design_helper
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_hold_design_$pass.rpt
  estimate_parasitics -global_routing
  puts "Design rules, pass $pass on the new routes: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance"
}

# The stage's hold repair stops (RSZ-0064) with one or two scan inputs short
# of hold: in run clean-1aacbcd it added nothing for hundreds of passes at
# scan_in[18] into u_bcast_north/bcast_index[8] SI, 24.0 ps short. And the
# design repairs above move cells after it: in run resume-9644a44 they left
# a hop of the top's reset pipeline at -7.9 ps. Each endpoint short of hold
# after them gets hold buffers of its own at the pin, one at a time, while
# its setup slack lasts.
global_route -start_incremental
set hold_buffer $::env(XAE_HOLD_BUFFER)
set hold_margin $::env(HOLD_SLACK_MARGIN)
set added 0
set short {}
foreach path [find_timing_paths -path_delay min -group_path_count 50 -endpoint_path_count 1 -slack_max 0] {
  lappend short [get_property $path endpoint]
}
foreach pin $short {
  for {set k 0} {$k < 8} {incr k} {
    if {[get_property $pin slack_min] >= $hold_margin || [get_property $pin slack_max] < 100} {
      break
    }
    if {[$pin is_top_level_port]} {
      break
    }
    lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] x y
    insert_buffer -buffer_cell $hold_buffer -net [get_nets -of_objects $pin] -load_pins $pin \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name hold_pin_$added -net_name hold_pin_net_$added
    incr added
    estimate_parasitics -global_routing
  }
  puts [format "Hold: %s at %.1f ps" [get_full_name $pin] [get_property $pin slack_min]]
}
puts "Hold: $added buffers at [llength $short] endpoints left short of hold"

detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_hold_pins.rpt
estimate_parasitics -global_routing

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Skew parts again on the global routes, reported only
set ::env(XAE_SKEW_STAGE) "global route"
set ::env(XAE_SKEW_REPORT) $::env(REPORTS_DIR)/skew_grt.rpt
set ::env(XAE_SKEW_ENFORCE) 0
source $::env(XAE_FLOW)/common/report_skew.tcl
