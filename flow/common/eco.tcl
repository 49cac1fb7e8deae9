# ----------------------------------------------------------------------------
# eco.tcl  Setup repair on the routed database by threshold-voltage swaps
# ----------------------------------------------------------------------------

# Setup repair on extracted parasitics that only swaps cells between
# threshold voltages. The flavours of a cell share its footprint and pins, so
# no cell moves and no wire changes: the routed database needs no new
# routing, only a new GDS. Every other change that repair could make is
# refused, and the stage fails if one happens. Margin by
# XAE_ECO_SETUP_MARGIN (ps).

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

# ============================================================================
# Extraction
# ============================================================================

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(XAE_ECO_WORK)/eco.spef
foreach corner $corners {
  read_spef -corner $corner $::env(XAE_ECO_WORK)/eco.spef
}

# The port budgets refer to the register nearest the mean clock arrival,
# which the constraints find when they are read, so they are read on the
# routed parasitics, as sign-off reads them
set ::clock_tree_built 1
read_sdc $::env(XAE_SDC)
set_propagated_clock [all_clocks]
puts "ECO: before"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# ============================================================================
# Swaps
# ============================================================================

proc footprint {master} {
  return [regsub {_ASAP7_75t_(R|L|SL)$} $master ""]
}

set block [ord::get_db_block]
set routed {}
foreach inst [$block getInsts] {
  dict set routed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set nets_before [llength [$block getNets]]

# A cell swap marks its nets for the global router, which needs its own data
# first: the routed nets are all kept (0 routed afresh), and the marks go
# unused, since no net changes.
global_route
global_route -start_incremental

# The swap move may trade a hold buffer, a delay cell, for a faster buffer
# of another footprint (HB4xp67_R to BUFx4_SL on the partition of commit
# bb3d7a4), which the check below refuses. Delay cells stay as they are.
set held 0
foreach inst [$block getInsts] {
  if {[string match HB* [[$inst getMaster] getName]]} {
    set_dont_touch [get_cells [$inst getName]]
    incr held
  }
}
puts "ECO: $held delay cells kept out of the swaps"
repair_timing -setup -sequence vt_swap -setup_margin $::env(XAE_ECO_SETUP_MARGIN) -repair_tns 100 \
  -skip_crit_vt_swap -skip_last_gasp -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal -verbose

# ============================================================================
# Slew
# ============================================================================

# Routed nets can drive more than global routing's estimate did: in run
# trial-cebcff9 a BUFx6f_ASAP7_75t_L drove 75 score lane pins to 334.9 ps at
# SS, over the 320 ps limit. The driver of every pin within
# XAE_ECO_SLEW_MARGIN percent of its limit at the slow corner takes the SLVT
# flavour of its cell. Clock nets and delay cells are left as they are.
set limit [sta::max_slew_check_limit]
puts "ECO: [sta::max_slew_violation_count] pins over the slew limit of $limit ps"
set_max_transition [expr {$limit * (1.0 - $::env(XAE_ECO_SLEW_MARGIN) / 100.0)}] [current_design]
report_check_types -max_slew -violators -corner slow > $::env(XAE_ECO_WORK)/slew.rpt
set fast_drivers {}
set file [open $::env(XAE_ECO_WORK)/slew.rpt]
foreach line [split [read $file] "\n"] {
  if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+ \(VIOLATED\)} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    continue
  }
  set net [get_nets -of_objects $pin]
  if {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
    continue
  }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    set faster [regsub {_ASAP7_75t_(R|L)$} $master _ASAP7_75t_SL]
    if {[string match HB* $master] || [get_lib_cells -quiet */$faster] eq ""} {
      continue
    }
    if {$faster ne $master && ![dict exists $fast_drivers [get_full_name $cell]]} {
      replace_cell $cell $faster
      dict set fast_drivers [get_full_name $cell] $faster
    }
  }
}
close $file
set_max_transition $limit [current_design]
puts "ECO: [dict size $fast_drivers] drivers of pins within $::env(XAE_ECO_SLEW_MARGIN)% of the slew limit to SLVT,\
  [sta::max_slew_violation_count] pins over it now"

# Nothing but threshold voltages may have changed
set swaps {}
set other {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $routed $name]} {
    lappend other "new cell $name"
    continue
  }
  lassign [dict get $routed $name] master location orient
  set now [[$inst getMaster] getName]
  if {$location != [$inst getLocation] || $orient != [$inst getOrient] || [footprint $master] != [footprint $now]} {
    lappend other "changed cell $name ($master to $now)"
  } elseif {$master != $now} {
    dict set swaps $name $now
  }
}
if {[llength [$block getInsts]] != [dict size $routed]} {
  lappend other "[expr {[dict size $routed] - [llength [$block getInsts]]}] cells fewer"
}
if {[llength [$block getNets]] != $nets_before} {
  lappend other "net count from $nets_before to [llength [$block getNets]]"
}
if {[llength $other] > 0} {
  puts [join [lrange $other 0 20] "\n"]
  utl::error FLW 1010 "ECO changed more than threshold voltages: [llength $other] changes"
}

puts "ECO: after"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# ============================================================================
# The swaps on the routed database as it was
# ============================================================================

# In this session the global router takes the wires off every net whose
# cell changes (924 nets lost their wires in a trial), so the swaps are made
# again on a fresh copy of the routed database, which no router watches,
# and its wires are counted before and after.
proc routed_nets {block} {
  set count 0
  foreach net [$block getNets] {
    if {[$net getWire] != "NULL"} {
      incr count
    }
  }
  return $count
}

set fresh [odb::dbDatabase_create]
odb::read_db $fresh $::env(XAE_ECO_IN)
set fresh_block [[$fresh getChip] getBlock]
set wired [routed_nets $fresh_block]
dict for {name master_name} $swaps {
  set inst [$fresh_block findInst $name]
  set master [$fresh findMaster $master_name]
  if {$inst == "NULL" || $master == "NULL" || ![$inst swapMaster $master]} {
    utl::error FLW 1011 "Swap of $name to $master_name failed"
  }
}
if {[routed_nets $fresh_block] != $wired} {
  utl::error FLW 1012 "Routed nets from $wired to [routed_nets $fresh_block] after the swaps"
}
puts "ECO: [dict size $swaps] cells swapped to another threshold voltage, $wired routed nets kept"
odb::write_db $fresh $::env(XAE_ECO_OUT)
