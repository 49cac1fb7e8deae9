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

global_route -start_incremental
repair_design_helper
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_hold_design.rpt

estimate_parasitics -global_routing
puts "Design rules repaired again: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
