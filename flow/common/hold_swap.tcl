# ----------------------------------------------------------------------------
# hold_swap.tcl  Hold repair on the routed database by threshold swaps
# ----------------------------------------------------------------------------

# Cells on a path that is short of the hold margin at FF take their RVT
# flavour, which is slower and has the same footprint and pins, so no cell
# moves and no wire changes. A swap stands only if the cell's output keeps
# the setup margin at SS and no pin goes over the slew limit. Margins by
# XAE_ECO_HOLD_MARGIN and XAE_ECO_SETUP_MARGIN (ps).

set corners {slow fast}
define_corners {*}$corners
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach corner $corners {
  foreach lib $::env(XAE_[string toupper $corner]_LIBS) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(XAE_ECO_IN)

# Parasitics of the threshold-voltage ECO's extraction, whose wires these
# swaps leave as they are
foreach corner $corners {
  read_spef -corner $corner $::env(XAE_ECO_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(XAE_SDC)
set_propagated_clock [all_clocks]
puts "Hold swaps: before"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
set slew_before [sta::max_slew_violation_count]

# ============================================================================
# Swaps
# ============================================================================

set hold_margin  $::env(XAE_ECO_HOLD_MARGIN)
set setup_margin $::env(XAE_ECO_SETUP_MARGIN)
set block [ord::get_db_block]
set swaps {}

# Cells of the data path in the LVT or SLVT flavour, nearest the endpoint
# first. The launching register or memory, the first point, and the clock
# network keep theirs.
# Path objects go stale once timing is updated, so each is read at once.
proc worst_path {endpoint} {
  set path [lindex [find_timing_paths -path_delay min -to $endpoint] 0]
  set pins {}
  foreach point [get_property $path points] {
    lappend pins [get_property $point pin]
  }
  return [list [get_property $path slack] $pins]
}

proc candidates {pins} {
  set cells {}
  foreach pin [lreverse [lrange $pins 1 end]] {
    if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {![regexp {^(.*)_ASAP7_75t_(L|SL)$} $master -> base]} {
      continue
    }
    if {[[sta::sta_to_db_net [get_nets -of_objects $pin]] getSigType] eq "CLOCK"} {
      continue
    }
    set slower [get_lib_cells -quiet */${base}_ASAP7_75t_R]
    if {$slower ne ""} {
      lappend cells [list $cell $pin ${base}_ASAP7_75t_R $master]
    }
  }
  return $cells
}

set endpoints {}
foreach end [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 \
               -slack_max $hold_margin] {
  lappend endpoints [get_property $end endpoint]
}
puts "Hold swaps: [llength $endpoints] endpoints short of the $hold_margin ps hold margin"
set short 0
foreach endpoint $endpoints {
  lassign [worst_path $endpoint] slack pins
  set first $slack
  set tried {}
  while {$slack < $hold_margin} {
    set swapped 0
    foreach candidate [candidates $pins] {
      lassign $candidate cell pin slower master
      set name [get_full_name $cell]
      if {[dict exists $tried $name]} {
        continue
      }
      dict set tried $name 1
      replace_cell $cell $slower
      if {[get_property $pin slack_max] < $setup_margin || [sta::max_slew_violation_count] > $slew_before} {
        replace_cell $cell $master
        continue
      }
      dict set swaps $name $slower
      set swapped 1
      break
    }
    if {!$swapped} {
      break
    }
    lassign [worst_path $endpoint] slack pins
  }
  puts [format "Hold swaps: %s hold %.1f to %.1f ps" [get_full_name $endpoint] $first $slack]
  if {$slack < 0} {
    incr short
  }
}

puts "Hold swaps: after"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
set setup_after [sta::time_sta_ui [sta::worst_slack_cmd max]]
if {$setup_after < $setup_margin && $setup_after < $setup_before} {
  utl::error FLW 1060 "Hold swaps: setup from $setup_before to $setup_after ps"
}
if {[sta::max_slew_violation_count] > $slew_before} {
  utl::error FLW 1061 "Hold swaps: pins over the slew limit from $slew_before to [sta::max_slew_violation_count]"
}
if {$short > 0} {
  utl::error FLW 1062 "Hold swaps: $short endpoints still miss hold"
}

# ============================================================================
# The swaps on the routed database as it was
# ============================================================================

# Applied again to a fresh copy of the routed database, whose wires are
# counted before and after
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
    utl::error FLW 1063 "Hold swaps: swap of $name to $master_name failed"
  }
}
if {[routed_nets $fresh_block] != $wired} {
  utl::error FLW 1064 "Hold swaps: routed nets from $wired to [routed_nets $fresh_block]"
}
puts "Hold swaps: [dict size $swaps] cells to RVT, $wired routed nets kept"
odb::write_db $fresh $::env(XAE_ECO_OUT)
