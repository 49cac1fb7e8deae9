# ----------------------------------------------------------------------------
# memory_skew.tcl  Memories clocked ahead of the registers that write them
# ----------------------------------------------------------------------------

# A memory hung on a register leaf sits at the end of that leaf's longest
# wire, so it is clocked after the registers that write it and each of its
# inputs needs hold buffers for the 50 ps hold time. Each memory gets a
# buffer of its own at its clock pin, fed from a net higher in the tree: the
# lowest one that covers its input hold, within what its input setup at the
# slow corner and its read hold at the fast corner leave.
set hold_margin $::env(HOLD_SLACK_MARGIN)
set setup_margin $::env(XAE_MEMORY_SETUP_MARGIN)
set skew_passes 8

# A memory clocked early widens the block's skew, which counts memories
# with flip-flops. Its clock must stay inside the partition's skew budget
# (XAE_SKEW_LEVEL) less a routing margin, ahead of the flip-flops' latest
# clock at the slow corner, and never after it. What the bound leaves of a
# memory's input hold goes to hold buffers at global routing.
proc flop_window {} {
  set times {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      if {[dict exists $corners slow]} {
        lappend times [expr {[dict get $corners slow] * 1e12}]
      }
    }
  }
  return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}
estimate_parasitics -placement
lassign [flop_window] flop_early flop_late
set window [expr {$::env(XAE_SKEW_LEVEL) - $::env(XAE_MEMORY_SKEW_MARGIN)}]
set memory_low [expr {$flop_late - $window}]
set memory_high $flop_late
puts [format "Memory window: flip-flops from %.1f to %.1f ps, memories from %.1f to %.1f ps" \
  $flop_early $flop_late $memory_low $memory_high]

proc clock_parent {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return ""
    }
    foreach input [$driver getITerms] {
      if {[$input isInputSignal] && [$input getNet] != "NULL" && [[$input getNet] getSigType] == "CLOCK"} {
        return [$input getNet]
      }
    }
  }
  return ""
}

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc memory_arrival {pin corner} {
  set arrival [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise]
  return [expr {[dict get [lindex [dict values $arrival] 0] $corner] * 1e12}]
}

proc memory_slacks {name} {
  set hold 1e9
  set setup 1e9
  foreach pin [get_pins $name/* -filter "direction == input"] {
    set pin_hold [get_property $pin slack_min]
    set pin_setup [get_property $pin slack_max]
    if {[get_property $pin is_register_clock] || ![string is double $pin_hold] || ![string is double $pin_setup]} {
      continue
    }
    set hold [expr {min($hold, $pin_hold)}]
    set setup [expr {min($setup, $pin_setup)}]
  }
  set read_hold 1e9
  foreach path [find_timing_paths -from [get_pins $name/* -filter "direction == output"] -path_delay min] {
    set read_hold [get_property $path slack]
  }
  return [list $hold $setup $read_hold]
}

# Nets above each memory's leaf, up to the net it was taken from
set memories {}
set leaves_of {}
foreach iterm $::xae_memory_clocks source $::xae_memory_nets {
  set leaf [$iterm getNet]
  set net [clock_parent $leaf]
  set levels {}
  while {$net != ""} {
    lappend levels $net
    if {[$net getName] eq $source} {
      break
    }
    set net [clock_parent $net]
  }
  if {[llength $levels] == 0} {
    continue
  }

  # A tap beside the driver of the chosen net and a buffer beside the
  # memory's edge, so that the register tree sees one more input alone and
  # the memory no long wire
  set inst [$iterm getInst]
  set name [$inst getName]
  lassign [$iterm getAvgXY] found x y
  set box [$inst getBBox]
  set gap [ord::microns_to_dbu 2.0]
  set x [expr {$x - [$box xMin] < [$box xMax] - $x ? [$box xMin] - $gap : [$box xMax] + $gap}]
  set index [llength $memories]
  set master [[ord::get_db] findMaster $::xae_balance_cell]
  set tap [odb::dbInst_create $block $master clkmem_tap_$index]
  set buffer [odb::dbInst_create $block $master clkmem_$index]
  $buffer setLocation $x $y
  foreach cell [list $tap $buffer] {
    $cell setPlacementStatus PLACED
  }
  set trunk [odb::dbNet_create $block clkmem_trunk_$index]
  set net [odb::dbNet_create $block clkmem_net_$index]
  foreach wire [list $trunk $net] {
    $wire setSigType CLOCK
  }
  $iterm disconnect
  $iterm connect $net
  [$buffer findITerm Y] connect $net
  [$buffer findITerm A] connect $trunk
  [$tap findITerm Y] connect $trunk
  dict set leaves_of $name $leaf
  lappend memories [list $name $iterm $tap $levels 0 0 {}]
}

proc hang_tap {tap net} {
  set input [$tap findITerm A]
  if {[$input getNet] != "NULL"} {
    $input disconnect
  }
  $input connect $net
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      $tap setLocation {*}[[$iterm getInst] getLocation]
    }
  }
}
foreach memory $memories {
  hang_tap [lindex $memory 2] [lindex [lindex $memory 3] 0]
}

# A delay buffer between a tap and its memory's buffer, beside the latter.
# Levels of the tree lie 30 to 60 ps apart, and a delay buffer fills in
# between them.
proc add_delay {name iterm tap count} {
  set block [ord::get_db_block]
  set buffer [driver_inst [$iterm getNet]]
  set input [$buffer findITerm A]
  set from [$input getNet]
  set master [[ord::get_db] findMaster $::xae_balance_cell]
  set delay [odb::dbInst_create $block $master clkmem_delay_[string map {/ _} $name]_$count]
  lassign [$buffer getLocation] x y
  $delay setLocation $x [expr {$y + ($count + 1) * [ord::microns_to_dbu 0.27]}]
  $delay setPlacementStatus PLACED
  set net [odb::dbNet_create $block [$delay getName]_net]
  $net setSigType CLOCK
  $input disconnect
  $input connect $net
  [$delay findITerm A] connect $from
  [$delay findITerm Y] connect $net
  return $delay
}
proc remove_delays {iterm delays} {
  set buffer [driver_inst [$iterm getNet]]
  set input [$buffer findITerm A]
  set net [$input getNet]
  foreach delay [lreverse $delays] {
    set from [[$delay findITerm A] getNet]
    $input disconnect
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $net
    $input connect $from
    set net $from
  }
}

# Up a level while hold falls short and the bounds hold. A memory that
# breaks a bound (setup, read hold, or a clock ahead of the window) gets a
# delay buffer, up to four, then goes down one level; either way it stays
# there. One that breaks it on the lowest level goes back onto its leaf.
# A memory clocked after the window's end takes its last delay buffer off
# and stays there, or else goes up a level: in run s2 the delay buffers that
# its input setup asked for put two state memories 40 to 55 ps after the
# latest flip-flop. Setup that this leaves goes to the timing repair.
set max_delays 4
for {set pass 1} {$pass <= $skew_passes + $max_delays} {incr pass} {
  estimate_parasitics -placement
  set moved 0
  set updated {}
  foreach memory $memories {
    lassign $memory name iterm tap levels level settled delays final
    if {$final ne "" && $final} {
      lappend updated $memory
      continue
    }
    lassign [memory_slacks $name] hold setup read_hold
    set arrival [memory_arrival $name/clk slow]
    puts [format "Memory %s pass %d: level %d and %d delays, clock %.1f ps, input hold %.1f setup %.1f, read hold %.1f" \
      $name $pass [expr {$level + 1}] [llength $delays] $arrival $hold $setup $read_hold]
    set late [expr {$arrival > $memory_high}]
    set broken [expr {$setup < $setup_margin || $read_hold < $hold_margin || $arrival < $memory_low}]
    set final 0
    if {$late && [llength $delays] > 0} {
      remove_delays $iterm [list [lindex $delays end]]
      set delays [lrange $delays 0 end-1]
      set final 1
    } elseif {$late && $level < [llength $levels] - 1} {
      incr level
      hang_tap $tap [lindex $levels $level]
    } elseif {$late} {
      lappend updated [list $name $iterm $tap $levels $level $settled $delays 1]
      continue
    } elseif {$broken && [llength $delays] < $max_delays} {
      lappend delays [add_delay $name $iterm $tap [llength $delays]]
      set settled 1
    } elseif {$broken && $level == 0} {
      remove_delays $iterm $delays
      foreach cell [list $tap [driver_inst [$iterm getNet]]] {
        set output [[$cell findITerm Y] getNet]
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $output
      }
      $iterm connect [dict get $leaves_of $name]
      puts "Memory $name back on its leaf"
      incr moved
      continue
    } elseif {$broken} {
      remove_delays $iterm $delays
      set delays {}
      incr level -1
      set settled 1
      hang_tap $tap [lindex $levels $level]
    } elseif {!$settled && $hold < $hold_margin && $level < [llength $levels] - 1} {
      incr level
      hang_tap $tap [lindex $levels $level]
    } else {
      lappend updated $memory
      continue
    }
    lappend updated [list $name $iterm $tap $levels $level $settled $delays $final]
    incr moved
  }
  set memories $updated
  if {$moved == 0} {
    break
  }
}
puts "Clock: [llength $memories] memories on buffers of their own"

# Memories that the bounds left outside the window
estimate_parasitics -placement
sta::worst_slack_cmd max
foreach iterm $::xae_memory_clocks {
  set name [[$iterm getInst] getName]
  set arrival [memory_arrival $name/clk slow]
  if {$arrival < $memory_low || $arrival > $memory_high} {
    utl::warn FLW 1020 [format "Memory %s clocked at %.1f ps, outside %.1f to %.1f ps" $name $arrival $memory_low $memory_high]
  }
}
