# ----------------------------------------------------------------------------
# trunk_delay.tcl  Partitions onto the trunk, strips level with them
# ----------------------------------------------------------------------------

# Sourced after the tree builder has built the strips' trees below their
# taps (clock_trunk.tcl) and the constraints are read again. Each partition
# pin goes onto its column's tap. A chain of delay buffers ahead of the two
# strip runs then brings the mean arrival at the top's registers to the mean
# arrival at the partitions' registers: the arrival at each partition's pin
# plus the partition's own mean insertion (XAE_BLOCK_LATENCY), at the slow
# corner.

set ::xae_delay_cell BUFx4_ASAP7_75t_L
set block [ord::get_db_block]
set core [$block getCoreArea]

foreach iterm $::xae_block_clocks {
  lassign [$iterm getAvgXY] found x y
  set key [format %.3f [expr {double($x) / $::xae_dbu}]]
  $iterm connect [$block findNet [dict get $::xae_column_taps $key]]
}
global_connect

# Insertion at every corner whose view is written beside the slow one
set insertion {}
foreach path [glob [file dirname $::env(XAE_BLOCK_LATENCY)]/*.latency] {
  set insertion [dict merge $insertion [string trim [read [set file [open $path]]]]]
  close $file
}
if {![dict exists $insertion slow]} {
  utl::error FLW 1016 "Clock trunk: no slow-corner insertion in $::env(XAE_BLOCK_LATENCY)"
}

# Mean arrival of the partitions' registers and of the top's, by corner
proc level_arrivals {clock_name insertion} {
  # Arrivals are searched only once timing is updated
  sta::worst_slack_cmd max
  set block_sum {}
  set block_count 0
  foreach iterm $::xae_block_clocks {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $arrival $clock_name]} {
      utl::error FLW 1013 "Clock trunk: no arrival of $clock_name at [get_full_name $pin]"
    }
    dict for {corner value} [dict get $arrival $clock_name] {
      if {[dict exists $insertion $corner]} {
        dict set block_sum $corner [expr {([dict exists $block_sum $corner] ? [dict get $block_sum $corner] : 0.0) \
          + $value + [dict get $insertion $corner]}]
      }
    }
    incr block_count
  }
  set top_sum {}
  set top_count 0
  # Registers as at_mean_arrival counts them: memories and partitions aside
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    if {$clock != $clock_name} {
      continue
    }
    dict for {pin corners} $pins {
      dict for {corner value} $corners {
        dict set top_sum $corner [expr {([dict exists $top_sum $corner] ? [dict get $top_sum $corner] : 0.0) + $value}]
      }
      incr top_count
    }
  }
  if {$top_count == 0} {
    utl::error FLW 1014 "Clock trunk: no register of $clock_name at the top"
  }
  set result {}
  dict for {corner value} $block_sum {
    if {[dict exists $top_sum $corner]} {
      dict set result $corner [list [expr {$value / $block_count}] [expr {[dict get $top_sum $corner] / $top_count}]]
    }
  }
  return $result
}

proc report_levels {label arrivals} {
  dict for {corner pair} $arrivals {
    lassign $pair partitions top
    puts [format "Clock trunk %s, %s: partitions' registers %.1f ps, top's %.1f ps, difference %.1f ps" \
      $label $corner [expr {$partitions * 1e12}] [expr {$top * 1e12}] [expr {($partitions - $top) * 1e12}]]
  }
}

# Each strip run gets its own chain, beside the run's first buffer, so that
# the chain drives short nets and the centre net keeps its trunk driver. A
# single chain at the centre drove both runs' first 84 um from a BUFx4 (109
# ps of slew at SS), and global routing put that net on M4 (run topclock-1),
# which made the west strip 20 ps later there. The chains grow
# one buffer at a time until the next buffer would overshoot.
set clock_name $::env(XAE_TRUNK_CLOCK)
set heads $::xae_strip_heads
set sides [lmap head $heads {lindex [split [[$head getInst] getName] _] 1}]
set added 0
set previous 0.0
for {set k 0} {$k < 60} {incr k} {
  estimate_parasitics -placement
  set arrivals [level_arrivals $clock_name $insertion]
  if {$k == 0} {
    report_levels "before delay" $arrivals
  }
  lassign [dict get $arrivals slow] partitions top
  set gap [expr {$partitions - $top}]
  # A buffer's delay as the last one measured, 20 ps before the first
  set step [expr {$k > 0 ? $previous - $gap : 20e-12}]
  if {$gap < $step / 2.0} {
    break
  }
  set previous $gap
  set next {}
  foreach head $heads side $sides {
    lassign [[$head getInst] getLocation] chain_x chain_y
    set master [[ord::get_db] findMaster $::xae_delay_cell]
    set inst [odb::dbInst_create $block $master clktrunk_delay_${side}_$k]
    $inst setLocation $chain_x [expr {$chain_y + ($k % 8 + 1) * [um 0.54] * ($chain_y > [$core yMax] / 2 ? -1 : 1)}]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block clktrunk_delay_${side}_${k}_net]
    $net setSigType CLOCK
    set from [$head getNet]
    $head connect $net
    [$inst findITerm A] connect $from
    [$inst findITerm Y] connect $net
    lappend next [$inst findITerm A]
  }
  set heads $next
  incr added
}
if {$gap < -50e-12} {
  utl::warn FLW 1015 [format "Clock trunk: the top's registers are %.1f ps after the partitions' at the slow corner" [expr {-$gap * 1e12}]]
}
global_connect
report_levels "after $added delay buffers" $arrivals

# Spread of the top's own registers
set spread {}
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
  if {$clock != $clock_name} {
    continue
  }
  dict for {pin corners} $pins {
    dict for {corner value} $corners {
      dict lappend spread $corner $value
    }
  }
}
dict for {corner values} $spread {
  puts [format "Clock trunk, %s: the top's registers from %.1f to %.1f ps" $corner \
    [expr {[tcl::mathfunc::min {*}$values] * 1e12}] [expr {[tcl::mathfunc::max {*}$values] * 1e12}]]
}
