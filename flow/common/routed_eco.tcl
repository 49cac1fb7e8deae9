# ----------------------------------------------------------------------------
# routed_eco.tcl  Setup and hold repair on the routed database
# ----------------------------------------------------------------------------

# Paths that the threshold-voltage swaps leave short of setup get larger
# cells, and endpoints short of hold get delay buffers at their pins. Only
# the resized and new cells are placed, only the nets whose pins changed
# are routed again, and the stage fails if setup, slew, hold or routing
# come out worse. Margins by XAE_ECO_SETUP_MARGIN and XAE_ECO_HOLD_MARGIN
# (ps).

set corners {slow fast}
define_corners {*}$corners
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach corner $corners {
  foreach lib $::env(XAE_[string toupper $corner]_LIBS) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(XAE_ECO_IN)

source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(PRE_FINAL_REPORT_TCL)] && $::env(PRE_FINAL_REPORT_TCL) != ""} {
  source $::env(PRE_FINAL_REPORT_TCL)
}

# Extraction rewrites the routed wires of the database that it runs on, and
# a detailed route over them finds hundreds of thousands of violations
# (268,723 a tenth of the way through the top of run clean-d2ad4ae, 89 on
# the same database without it, runs/eco-trials.rst). The parasitics come
# from the threshold-voltage ECO's extraction of the same wires, and this
# session extracts only after its database is written.
foreach corner $corners {
  read_spef -corner $corner $::env(XAE_ECO_SPEF)
}

# The port budgets refer to the register nearest the mean clock arrival,
# which the constraints find when they are read, so they are read on the
# routed parasitics, as sign-off reads them
set ::clock_tree_built 1
read_sdc $::env(XAE_SDC)
set_propagated_clock [all_clocks]
set setup_margin $::env(XAE_ECO_SETUP_MARGIN)
set hold_margin $::env(XAE_ECO_HOLD_MARGIN)
set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
set slew_before [sta::max_slew_violation_count]
puts "Routed ECO: before"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

if {$setup_before >= $setup_margin && $hold_before >= $hold_margin} {
  puts "Routed ECO: setup and hold within their margins, database unchanged"
  file copy -force $::env(XAE_ECO_IN) $::env(XAE_ECO_OUT)
  exit
}

# Every placed cell is held, and only the cells that this session resizes
# or adds are let go before legalization. The global router keeps the
# routed nets and routes only those whose pins change.
set block [ord::get_db_block]
remove_fillers
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# The pins of every routed net, to find the nets that the repairs change
proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
  return [lsort [concat $pins [lmap bterm [$net getBTerms] {$bterm getName}]]]
}
set pins_before {}
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK}} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}
global_route -start_incremental

# ============================================================================
# Setup
# ============================================================================

# Delay cells and clock cells keep their size
foreach inst [$block getInsts] {
  if {[string match HB* [[$inst getMaster] getName]]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}
# Cells are resized only. Buffering needs the global routes' trees of the
# nets, which a routed database read afresh does not have (RSZ-0074 on the
# partition of run clean-a666eee).
if {$setup_before < $setup_margin} {
  repair_timing -setup -sequence sizeup -setup_margin $setup_margin -repair_tns 100 \
    -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal -skip_last_gasp -verbose
}
set resized {}
set added_setup 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    incr added_setup
    lappend resized $inst
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend resized $inst
    $inst setPlacementStatus PLACED
  }
}
puts "Routed ECO: [expr {[llength $resized] - $added_setup}] cells resized and $added_setup added for setup"

# ============================================================================
# Hold
# ============================================================================

# A BUFx2 adds about 12 ps at FF and 40 ps at SS on the routed design, so
# each endpoint gets as many as its shortfall asks for while its setup
# slack covers them with the same margin
set fast_delay 12.0
set slow_delay 40.0
set short {}
foreach path [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 -slack_max $hold_margin] {
  set pin [get_property $path endpoint]
  if {![$pin is_top_level_port]} {
    lappend short $pin
  }
}
set added 0
foreach pin $short {
  set hold [get_property $pin slack_min]
  set setup [get_property $pin slack_max]
  set count [expr {int(ceil(($hold_margin - $hold) / $fast_delay))}]
  set room [expr {int(floor(($setup - $setup_margin) / $slow_delay))}]
  set count [expr {min($count, $room)}]
  puts [format "Routed ECO: %s hold %.1f ps, setup %.1f ps, %d buffers" [get_full_name $pin] $hold $setup $count]
  lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] x y
  for {set k 0} {$k < $count} {incr k} {
    insert_buffer -buffer_cell $::env(XAE_HOLD_BUFFER) -net [get_nets -of_objects $pin] -load_pins $pin \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name hold_eco_$added -net_name hold_eco_net_$added
    incr added
  }
}
puts "Routed ECO: $added hold buffers at [llength $short] endpoints"

# ============================================================================
# Placement and routing
# ============================================================================

source [file join [file dirname [info script]] padding.tcl]
detailed_placement
check_placement

# The nets on the resized and new cells lose their wires and are routed
# again
set ours {}
foreach inst $resized {
  dict set ours [$inst getName] 1
}
foreach inst [$block getInsts] {
  if {[string match *hold_eco_* [$inst getName]]} {
    dict set ours [$inst getName] 1
  }
}
set changed {}
foreach name [dict keys $ours] {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] in {SIGNAL CLOCK}} {
      dict set changed [[$iterm getNet] getName] 1
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {SIGNAL CLOCK} && !([dict exists $pins_before $name] && [dict get $pins_before $name] eq [net_pins $net])} {
    dict set changed $name 1
  }
}

# A changed cell can sit under another net's wire, and the router cannot
# clear a short between that wire and the cell's pins while the wire
# stays (7 markers on the M2 of the partition of run clean-d2ad4ae). Every
# signal net whose guides on M1 to M3 cross a changed cell loses its wire
# as well, and is routed again in its own guides.
set gap [ord::microns_to_dbu 0.5]
set boxes {}
foreach name [dict keys $ours] {
  set box [[$block findInst $name] getBBox]
  lappend boxes [list [expr {[$box xMin] - $gap}] [expr {[$box yMin] - $gap}] \
                      [expr {[$box xMax] + $gap}] [expr {[$box yMax] + $gap}]]
}
set crossing 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL" || [dict exists $changed [$net getName]]} {
    continue
  }
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getRoutingLevel] > 3} {
      continue
    }
    set rect [$guide getBox]
    set x0 [$rect xMin]
    set y0 [$rect yMin]
    set x1 [$rect xMax]
    set y1 [$rect yMax]
    set hit 0
    foreach box $boxes {
      lassign $box bx0 by0 bx1 by1
      if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
        set hit 1
        break
      }
    }
    if {$hit} {
      dict set changed [$net getName] 1
      incr crossing
      break
    }
  }
}
puts "Routed ECO: [dict size $ours] cells changed, $crossing more nets cross them"

# Nets that stopped an earlier try of this stage with DRT-1231
set access 0
if {[file exists $::env(XAE_ECO_WORK)/access_nets]} {
  set file [open $::env(XAE_ECO_WORK)/access_nets]
  foreach name [split [string trim [read $file]] "\n"] {
    if {[$block findNet $name] ne "NULL" && ![dict exists $changed $name]} {
      dict set changed $name 1
      incr access
    }
  }
  close $file
}
puts "Routed ECO: $access more nets from earlier tries' DRT-1231"
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# The detailed router routes every net that has guides, so only the nets
# without wires keep the guides of this and the stage's global route
set rerouted {}
foreach net [$block getNets] {
  if {[$net getWire] eq "NULL"} {
    if {[$net getSigType] in {SIGNAL CLOCK}} {
      dict set rerouted [$net getName] 1
    }
    continue
  }
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
}
puts "Routed ECO: [dict size $changed] nets changed, [dict size $rerouted] nets to route"

# The router finds about 170 markers on the routed partition's own wires
# and cells, which it cannot clear in any number of passes (84 of M1
# spacing among them, as many with nothing changed), and which sign-off's
# DRC does not flag. The passes are bounded, and a marker counts against
# the stage where it touches a net or cell that the stage changed.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
#
# The router also rips up nets that the stage left alone, and one of them can
# then stop it with a pin that has no access point (DRT-1231; the partition
# of run clean-8a1558f, the top of run clean-1aa452e). A route stopped that
# way has already taken every wire out of the database, so the stage
# records the pin's net in access_nets and stops, and the Makefile runs it
# again from the routed database with that net's wire destroyed from the
# start.
utl::teeStringBegin
set failed [catch {detailed_route -output_drc $::env(XAE_ECO_WORK)/routed_eco_drc.rpt \
  -droute_end_iter $::env(XAE_ECO_ROUTE_PASSES) -verbose 1} message]
set output [utl::teeStringEnd]
if {$failed} {
  if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $output -> pin]} {
    error $message
  }
  set slash [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL" || [set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]] eq "NULL"
      || [set net [$iterm getNet]] eq "NULL"} {
    utl::error FLW 1052 "Routed ECO: DRT-1231 on $pin, which names no connected pin"
  }
  set file [open $::env(XAE_ECO_WORK)/access_nets a]
  puts $file [$net getName]
  close $file
  utl::error FLW 1053 "Routed ECO: DRT-1231 on $pin, net [$net getName] added to access_nets"
}
filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(XAE_ECO_WORK)/routed_eco.odb

# ============================================================================
# Checks
# ============================================================================

set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
set markers 0
set violations 0
set file [open $::env(XAE_ECO_WORK)/routed_eco_drc.rpt]
foreach line [split [read $file] "\n"] {
  if {[string match "violation type*" $line]} {
    incr markers
  } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
    foreach source $sources {
      if {([regexp {^net:(.*)$} $source -> name] && [dict exists $rerouted $name])
          || ([regexp {^inst:(.*)$} $source -> name] && [dict exists $ours $name])} {
        incr violations
        break
      }
    }
  }
}
close $file
puts "Routed ECO: $markers markers, $violations on nets or cells that the stage changed"

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(XAE_ECO_WORK)/routed_eco.spef
foreach corner $corners {
  read_spef -corner $corner $::env(XAE_ECO_WORK)/routed_eco.spef
}
puts "Routed ECO: after"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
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
if {$hold_after < min($hold_before, 0.0)} {
  lappend failed [format "hold from %.1f to %.1f ps" $hold_before $hold_after]
}
if {$slew_after > $slew_before} {
  lappend failed "slew misses from $slew_before to $slew_after"
}
if {[llength $failed] > 0} {
  utl::error FLW 1050 "Routed ECO: [join $failed {, }]"
}
file copy -force $::env(XAE_ECO_WORK)/routed_eco.odb $::env(XAE_ECO_OUT)
