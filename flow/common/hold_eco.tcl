# ----------------------------------------------------------------------------
# hold_eco.tcl  Hold repair on the routed database by delay buffers
# ----------------------------------------------------------------------------

# Endpoints that the routed database leaves short of hold, on its own
# extraction at both corners, get buffers at their pins. Only the new cells
# are placed, only the nets whose pins changed are routed again, and the
# stage fails if setup, slew, hold or routing come out worse. Margin by
# XAE_ECO_HOLD_MARGIN (ps).

set corners {slow fast}
define_corners {*}$corners
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach corner $corners {
  foreach lib $::env(XAE_[string toupper $corner]_LIBS) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(XAE_ECO_IN)

set ::clock_tree_built 1
read_sdc $::env(XAE_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(PRE_FINAL_REPORT_TCL)] && $::env(PRE_FINAL_REPORT_TCL) != ""} {
  source $::env(PRE_FINAL_REPORT_TCL)
}

proc extract {name} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(XAE_ECO_WORK)/$name.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(XAE_ECO_WORK)/$name.spef
  }
}
define_process_corner -ext_model_index 0 X
extract hold_before
set margin $::env(XAE_ECO_HOLD_MARGIN)
set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
set slew_before [sta::max_slew_violation_count]
puts "Hold ECO: before"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ============================================================================
# Buffers
# ============================================================================

set short {}
foreach path [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 -slack_max $margin] {
  set pin [get_property $path endpoint]
  if {![$pin is_top_level_port]} {
    lappend short $pin
  }
}
if {[llength $short] == 0} {
  puts "Hold ECO: no endpoint under $margin ps, database unchanged"
  file copy -force $::env(XAE_ECO_IN) $::env(XAE_ECO_OUT)
  exit
}

# A buffer adds about 12 ps at FF and 40 ps at SS on the routed design, so
# each endpoint gets as many as its shortfall asks for while its setup
# slack covers them with the same margin
set fast_delay 12.0
set slow_delay 40.0
set block [ord::get_db_block]
remove_fillers
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
# The global router keeps the routed nets and routes only those marked by
# the edits. A full global route here would give every net new guides, and
# the detailed router would then route them all again.
global_route -start_incremental

set added 0
set touched {}
foreach pin $short {
  set hold [get_property $pin slack_min]
  set setup [get_property $pin slack_max]
  set count [expr {int(ceil(($margin - $hold) / $fast_delay))}]
  set room [expr {int(floor(($setup - $margin) / $slow_delay))}]
  set count [expr {min($count, $room)}]
  puts [format "Hold ECO: %s hold %.1f ps, setup %.1f ps, %d buffers" [get_full_name $pin] $hold $setup $count]
  lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] x y
  for {set k 0} {$k < $count} {incr k} {
    set net [get_nets -of_objects $pin]
    lappend touched [[sta::sta_to_db_net $net] getName]
    insert_buffer -buffer_cell $::env(XAE_HOLD_BUFFER) -net $net -load_pins $pin \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name hold_eco_$added -net_name hold_eco_net_$added
    lappend touched hold_eco_net_$added
    incr added
  }
}
puts "Hold ECO: $added buffers at [llength $short] endpoints"

# Only the new cells move
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement

# The nets whose pins changed lose their wires and are routed again
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

# The database still holds the guides of the stage's global route, and the
# detailed router routes every net that has guides, over its own wires
# (268,674 violations at a tenth of the top in a trial). Only the nets
# routed again keep theirs.
set rerouted [lsort -unique $touched]
foreach net [$block getNets] {
  if {[$net getName] ni $rerouted} {
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
  }
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route -output_drc $::env(XAE_ECO_WORK)/hold_eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect

# ============================================================================
# Checks
# ============================================================================

set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [llength [$net getITerms]] > 1 && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
set violations 0
if {[file exists $::env(XAE_ECO_WORK)/hold_eco_drc.rpt]} {
  set file [open $::env(XAE_ECO_WORK)/hold_eco_drc.rpt]
  set violations [regexp -all -line {^violation type} [read $file]]
  close $file
}

extract hold_after
puts "Hold ECO: after"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
set setup_after [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_after [sta::time_sta_ui [sta::worst_slack_cmd min]]
set slew_after [sta::max_slew_violation_count]
set failed {}
if {$unrouted > 0} {
  lappend failed "$unrouted nets without wires"
}
if {$violations > 0} {
  lappend failed "$violations routing violations"
}
if {$setup_after < min($setup_before, 0.0)} {
  lappend failed [format "setup from %.1f to %.1f ps" $setup_before $setup_after]
}
if {$slew_after > $slew_before} {
  lappend failed "slew misses from $slew_before to $slew_after"
}
if {$hold_after < 0} {
  lappend failed [format "hold still %.1f ps" $hold_after]
}
if {[llength $failed] > 0} {
  utl::error FLW 1050 "Hold ECO: [join $failed {, }]"
}
write_db $::env(XAE_ECO_OUT)
