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
  lappend memories [list $name $iterm $tap $levels 0 0]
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

# Up a level while hold falls short and the bounds hold. A memory that
# breaks a bound goes down one level and stays there, and one that breaks
# it on the lowest level goes back onto its leaf.
for {set pass 1} {$pass <= $skew_passes} {incr pass} {
  estimate_parasitics -placement
  set moved 0
  set updated {}
  foreach memory $memories {
    lassign $memory name iterm tap levels level settled
    lassign [memory_slacks $name] hold setup read_hold
    puts [format "Memory %s pass %d: level %d, clock %.1f ps, input hold %.1f setup %.1f, read hold %.1f" \
      $name $pass [expr {$level + 1}] [memory_arrival $name/clk slow] $hold $setup $read_hold]
    if {($setup < $setup_margin || $read_hold < $hold_margin) && $level == 0} {
      foreach cell [list $tap [driver_inst [$iterm getNet]]] {
        set output [[$cell findITerm Y] getNet]
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $output
      }
      $iterm connect [dict get $leaves_of $name]
      puts "Memory $name back on its leaf"
      incr moved
      continue
    } elseif {$setup < $setup_margin || $read_hold < $hold_margin} {
      incr level -1
      set settled 1
    } elseif {!$settled && $hold < $hold_margin && $level < [llength $levels] - 1} {
      incr level
    } else {
      lappend updated $memory
      continue
    }
    hang_tap $tap [lindex $levels $level]
    lappend updated [list $name $iterm $tap $levels $level $settled]
    incr moved
  }
  set memories $updated
  if {$moved == 0} {
    break
  }
}
puts "Clock: [llength $memories] memories on buffers of their own"
