# ----------------------------------------------------------------------------
# post_cts.tcl  Memory clocks on the register tree, SDC again, repair
# ----------------------------------------------------------------------------

set block [ord::get_db_block]

# Leaf nets: clock nets whose every sink is a flop
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] != "CLOCK"} {
    continue
  }
  set driver ""
  set sinks 0
  set others 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
      incr sinks
    } else {
      incr others
    }
  }
  if {$driver != "" && $sinks > 0 && $others == 0} {
    lassign [$driver getLocation] x y
    lappend leaves [list $net $x $y]
  }
}

# The net above a leaf that a memory was taken from, found up through the
# tree's buffers and never through a clock gate, which would change what
# clocks the memory
proc memory_source {net sources} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[$net getName] in $sources} {
      return [$net getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver == "" || [string match ICG* [[$driver getMaster] getName]]} {
      return ""
    }
    set input ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] != "NULL" && [[$iterm getNet] getSigType] == "CLOCK"} {
        set input [$iterm getNet]
      }
    }
    if {$input == ""} {
      return ""
    }
    set net $input
  }
  return ""
}

set sourced {}
foreach leaf $leaves {
  set source [memory_source [lindex $leaf 0] $::xae_memory_nets]
  if {$source != ""} {
    dict lappend sourced $source $leaf
  }
}

foreach iterm $::xae_memory_clocks source $::xae_memory_nets {
  if {![dict exists $sourced $source]} {
    utl::error FLW 1000 "No register leaf below $source to hang [[$iterm getInst] getName] on"
  }
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 0
  foreach leaf [dict get $sourced $source] {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best == "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $iterm connect $best
}
puts "Clock: [llength $::xae_memory_clocks] memory clock pins on register leaves"

# Port budgets follow the built tree, so the constraints are read again
set ::clock_tree_built 1
read_sdc $::env(XAE_SDC)
set_propagated_clock [all_clocks]

# The latency that stood in for a hardened block's insertion before the tree
# is taken off its clock pin, since the tree and the block's view carry it now
if {[info exists ::env(XAE_HARDENED)]} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $::env(XAE_HARDENED)} {
      unset_clock_latency [get_pins [$inst getName]/clk]
    }
  }
}

# Partitions onto the top's trunk, and the delay of its strips
if {[info exists ::env(XAE_TRUNK_CLOCK)] && $::env(XAE_TRUNK_CLOCK) != ""} {
  source $::env(XAE_FLOW)/xae_top/trunk_delay.tcl
}

# insert_buffer stops on the tree stage's stale parasitics (EST-0104) unless
# they are estimated again first
estimate_parasitics -placement

# A register that the tree builder left on a branch net, beside the next
# level's buffers or a clock gate, sees that net's slew (246 ps at TT on a
# branch of 100 um in run clean-1175498) and is no leaf to the balancing
# pass, so it kept the branch's early arrival (u_row_merge/frame_done at 652.6
# ps against a mean of 778.4 ps at SS, run clean-a594483). Each gets
# a leaf buffer of its own beside it, ahead of the balancing.
set ::xae_balance_cell BUFx4_ASAP7_75t_L
set lone 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set registers {}
  set buffers 0
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet [$net getName]]] {
    if {[get_property $pin direction] ne "input" || [string match clkload* [get_full_name [$pin instance]]]} {
      continue
    }
    set cell [get_property [$pin instance] liberty_cell]
    if {[string match ICG* [get_property $cell name]] || [get_property $cell is_buffer]} {
      incr buffers
    } elseif {[get_property $pin is_register_clock]} {
      lappend registers $pin
    }
  }
  if {$buffers == 0} {
    continue
  }
  foreach pin $registers {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell $::xae_balance_cell -net [get_nets -of_objects $pin] -load_pins $pin \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name clkleaf_$lone -net_name clkleaf_net_$lone
    [[sta::sta_to_db_pin $pin] getNet] setSigType CLOCK
    incr lone
  }
}
puts "Clock: $lone registers on branch nets moved onto leaf buffers of their own"

estimate_parasitics -placement
if {![info exists ::env(XAE_BALANCE_CLOCKS)] || $::env(XAE_BALANCE_CLOCKS)} {
  source $::env(XAE_FLOW)/common/balance_leaves.tcl
}

# Memories ahead of their writers, scan chains along the tree
if {[info exists ::env(XAE_MEMORY_SKEW)] && $::env(XAE_MEMORY_SKEW)} {
  source $::env(XAE_FLOW)/common/memory_skew.tcl
}
if {[info exists ::env(XAE_SCAN_TREE_ORDER)] && $::env(XAE_SCAN_TREE_ORDER)} {
  source $::env(XAE_FLOW)/common/scan_leaves.tcl
}

# Setup only: hold is repaired at global routing. On placement parasitics
# hold repair here took 10,457 buffers for 4,938 endpoints, mostly scan
# hops between leaves, where the first pass's global routing met the same
# hold margin with 744.
repair_timing_helper -setup -max_buffer_percent 40
detailed_placement
check_placement -verbose
