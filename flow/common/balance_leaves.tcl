# ----------------------------------------------------------------------------
# balance_leaves.tcl  Delay early clock branches toward the latest leaf
# ----------------------------------------------------------------------------

# The tree builder balances each gated branch on its own, which leaves about
# 100 ps between the earliest and latest leaves at SS. Buffers ahead of a
# branch's driver delay the whole branch, so each branch is delayed as high
# in the tree as its latest leaf allows, then the leaves are trimmed. Leaf
# latency is the mean over its registers of the midpoint of early and late
# arrival, as at_mean_arrival counts it.
set balance_corner slow
set balance_passes 6

proc leaf_latencies {corner clock_name} {
  set sums {}
  set counts {}
  set hardened [expr {[info exists ::env(XAE_HARDENED)] ? $::env(XAE_HARDENED) : {}}]
  dict for {clock pins} [::clock_arrival::latencies $hardened] {
    if {$clock != $clock_name} {
      continue
    }
    dict for {pin corners} $pins {
      if {![dict exists $corners $corner]} {
        continue
      }
      set net [$pin net]
      dict incr counts $net
      dict set sums $net [expr {([dict exists $sums $net] ? [dict get $sums $net] : 0.0) + [dict get $corners $corner]}]
    }
  }

  # A hardened block counts as one register clocked at its pin's arrival
  # plus the block's own mean insertion at this corner
  if {[info exists ::env(XAE_BLOCK_LATENCY)]} {
    set insertion [string trim [read [set file [open $::env(XAE_BLOCK_LATENCY)]]]]
    close $file
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] getName] ni $::env(XAE_HARDENED)} {
        continue
      }
      set pin [get_pins [$inst getName]/clk]
      set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
      dict for {clock corners} $arrival {
        if {$clock == $clock_name && [dict exists $corners $corner] && [dict exists $insertion $corner]} {
          set net [$pin net]
          dict incr counts $net
          dict set sums $net [expr {([dict exists $sums $net] ? [dict get $sums $net] : 0.0) \
            + [dict get $corners $corner] + [dict get $insertion $corner]}]
        }
      }
    }
  }

  # Leaves drive registers alone, besides the tree builder's dummy loads
  set found {}
  dict for {net count} $counts {
    set loads 0
    foreach pin [get_pins -of_objects $net] {
      if {[get_property $pin direction] == "input" && ![string match clkload* [get_full_name [$pin instance]]]} {
        incr loads
      }
    }
    if {$loads == $count} {
      dict set found $net [expr {[dict get $sums $net] / $count}]
    }
  }
  return $found
}

# The input by which the clock enters the driver of a net
proc clock_input {net} {
  foreach pin [get_pins -of_objects $net] {
    if {[get_property $pin direction] != "output"} {
      continue
    }
    foreach input [get_pins -of_objects [$pin instance]] {
      set iterm [sta::sta_to_db_pin $input]
      if {[$iterm isInputSignal] && [$iterm getNet] != "NULL" && [[$iterm getNet] getSigType] == "CLOCK"} {
        return $input
      }
    }
  }
  return ""
}

proc delay_branch {input count tag} {
  set core [[ord::get_db_block] getCoreArea]
  lassign [[[sta::sta_to_db_pin $input] getInst] getLocation] x y
  set x [expr {min(max($x, [$core xMin]), [$core xMax])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax])}]
  # A chain is spread over a few rows, so that its short clock nets don't
  # crowd one routing cell on the trunk layers
  for {set k 0} {$k < $count} {incr k} {
    set offset [expr {($k % 8) * 0.54 * ($y > ([$core yMin] + [$core yMax]) / 2 ? -1 : 1)}]
    insert_buffer -buffer_cell $::xae_balance_cell -net [get_nets -of_objects $input] -load_pins $input \
      -location [list [ord::dbu_to_microns $x] [expr {[ord::dbu_to_microns $y] + $offset}]] \
      -buffer_name clkbal_${tag}_$k -net_name clkbal_net_${tag}_$k
    [[sta::sta_to_db_pin $input] getNet] setSigType CLOCK
  }
}

# Delay already applied above a branch, and its depth in the tree
proc applied {net} {
  set total 0.0
  while {[dict exists $::xae_parent $net]} {
    set net [dict get $::xae_parent $net]
    if {[dict exists $::xae_delay $net]} {
      set total [expr {$total + [dict get $::xae_delay $net]}]
    }
  }
  return $total
}
proc depth {net} {
  set count 0
  while {[dict exists $::xae_parent $net]} {
    set net [dict get $::xae_parent $net]
    incr count
  }
  return $count
}

# Each clock is balanced on its own
foreach clock_name [lsort [dict keys [::clock_arrival::latencies]]] {
  # Tree above the leaves: parent net and driver input of every branch
  set latencies [leaf_latencies $balance_corner $clock_name]
  if {[dict size $latencies] == 0} {
    utl::error FLW 1001 "No register latency of $clock_name found at the $balance_corner corner"
  }
  set target [tcl::mathfunc::max {*}[dict values $latencies]]
  set ::xae_parent {}
  set driver_input {}
  set latest {}
  dict for {leaf latency} $latencies {
    set net $leaf
    while {1} {
      if {![dict exists $latest $net] || [dict get $latest $net] < $latency} {
        dict set latest $net $latency
      }
      if {[dict exists $driver_input $net]} {
        set input [dict get $driver_input $net]
      } else {
        set input [clock_input $net]
        dict set driver_input $net $input
      }
      if {$input == ""} {
        break
      }
      set upper [get_nets -of_objects $input]
      dict set ::xae_parent $net $upper
      set net $upper
    }
  }

  # Branches from the root down, each by what its latest leaf can take
  set step 24e-12
  set ::xae_delay {}
  set added 0
  foreach net [lsort -command {apply {{a b} {expr {[depth $a] - [depth $b]}}}} [dict keys $latest]] {
    set input [dict get $driver_input $net]
    if {$input == ""} {
      continue
    }
    set slack [expr {$target - [dict get $latest $net] - [applied $net]}]
    set count [expr {int(round($slack / $step))}]
    if {$count > 0} {
      delay_branch $input $count ${clock_name}_b$added
      dict set ::xae_delay $net [expr {$count * $step}]
      incr added $count
    }
  }
  puts [format "Balance %s: %d buffers on %d branches toward %.1f ps" $clock_name $added [dict size $::xae_delay] [expr {$target * 1e12}]]

  # Leaves trimmed to the same target with measured latencies
  for {set pass 1} {$pass <= $balance_passes} {incr pass} {
    estimate_parasitics -placement
    set latencies [leaf_latencies $balance_corner $clock_name]
    set low [tcl::mathfunc::min {*}[dict values $latencies]]
    set high [tcl::mathfunc::max {*}[dict values $latencies]]
    puts [format "Balance %s pass %d: %d leaves from %.1f to %.1f ps" $clock_name $pass [dict size $latencies] \
      [expr {$low * 1e12}] [expr {$high * 1e12}]]
    set trimmed 0
    dict for {net latency} $latencies {
      set count [expr {int(round(($target - $latency) / $step))}]
      set input [clock_input $net]
      if {$count > 0 && $input != ""} {
        delay_branch $input $count ${clock_name}_p${pass}_$trimmed
        incr trimmed
        incr added $count
      }
    }
    if {$trimmed == 0} {
      break
    }
  }
  puts "Balance $clock_name: $added buffers in the clock tree"
}
