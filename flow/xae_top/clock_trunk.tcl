# ----------------------------------------------------------------------------
# clock_trunk.tcl  The top's clock trunk to the partitions, and the delay
#                  that puts the top's registers level with theirs
# ----------------------------------------------------------------------------

# Sourced after the tree builder has given the top's registers their tree
# and before the constraints are read again. The partitions' clock pins were
# taken off the clock before the tree (pre_cts.tcl, ::xae_block_clocks).
#
# The trunk runs from the clk port at the north edge down the channel below
# it to the central channel, and along the central channel as a balanced
# binary tree to one tap for each column of partitions; each tap drives the
# north partition's pin and the south one's. Buffers stand at most
# XAE_TRUNK_SEGMENT um apart. The register tree hangs from the port too, and
# a chain of delay buffers ahead of its root brings the mean arrival at the
# top's registers to the mean arrival at the partitions' registers: the
# arrival at each partition's pin plus the partition's own mean insertion
# (XAE_BLOCK_LATENCY), at the slow corner.

set ::xae_trunk_cell  BUFx12f_ASAP7_75t_L
set ::xae_delay_cell  BUFx4_ASAP7_75t_L
set ::xae_trunk_step  [expr {[info exists ::env(XAE_TRUNK_SEGMENT)] ? $::env(XAE_TRUNK_SEGMENT) : 90.0}]

set block [ord::get_db_block]
set ::xae_dbu [$block getDbUnitsPerMicron]

if {![info exists ::xae_block_clocks] || [llength $::xae_block_clocks] == 0} {
  utl::error FLW 1010 "Clock trunk: no partition clock pin was taken off before the tree"
}
set port [$block findBTerm $::env(XAE_TRUNK_CLOCK)]
if {$port == "NULL" || [$port getNet] == "NULL"} {
  utl::error FLW 1011 "Clock trunk: no port $::env(XAE_TRUNK_CLOCK)"
}
set port_net [$port getNet]

# Loads of the port before the trunk: the register tree's root inputs
set register_roots [$port_net getITerms]
if {[llength $register_roots] == 0} {
  utl::error FLW 1012 "Clock trunk: the port $::env(XAE_TRUNK_CLOCK) drives no tree"
}

proc um {value} {
  return [expr {int(round($value * $::xae_dbu))}]
}

# A trunk buffer at (x, y) um driven by net $from; returns its output net
proc trunk_buffer {name x y from} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::xae_trunk_cell]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [um $x] [um $y]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $from
  [$inst findITerm Y] connect $net
  return $net
}

# Buffers from $from at (x0, y0) to a node at (x1, y1), no more than a step
# apart along the Manhattan path (y first, then x); returns the last net
proc trunk_run {name x0 y0 x1 y1 from} {
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {max(1, int(ceil($length / $::xae_trunk_step)))}]
  set net $from
  for {set k 1} {$k <= $count} {incr k} {
    set along [expr {$length * $k / $count}]
    if {$along <= abs($y1 - $y0)} {
      set x $x0
      set y [expr {$y0 + ($y1 > $y0 ? $along : -$along)}]
    } else {
      set y $y1
      set rest [expr {$along - abs($y1 - $y0)}]
      set x [expr {$x0 + ($x1 > $x0 ? $rest : -$rest)}]
    }
    set net [trunk_buffer ${name}_$k $x $y $net]
  }
  return $net
}

# Columns of partition pins, west to east, and the central channel's height
set columns {}
set channel_sum 0.0
foreach iterm $::xae_block_clocks {
  lassign [$iterm getAvgXY] found x y
  set x [expr {double($x) / $::xae_dbu}]
  set channel_sum [expr {$channel_sum + double($y) / $::xae_dbu}]
  set key [format %.3f $x]
  dict lappend columns $key $iterm
}
set channel_y [expr {$channel_sum / [llength $::xae_block_clocks]}]
set column_x [lsort -real [dict keys $columns]]

# Balanced binary tree over the columns from node (x, y) with input net
proc trunk_tree {name x y from xs columns} {
  if {[llength $xs] == 1} {
    set tap [trunk_run ${name}_tap $x $y [lindex $xs 0] $y $from]
    foreach iterm [dict get $columns [lindex $xs 0]] {
      $iterm connect $tap
    }
    return 1
  }
  set half [expr {[llength $xs] / 2}]
  set count 0
  foreach part [list [lrange $xs 0 [expr {$half - 1}]] [lrange $xs $half end]] side {w e} {
    set mid [expr {([lindex $part 0] + [lindex $part end]) / 2.0}]
    set net [trunk_run ${name}$side $x $y $mid $y $from]
    incr count [trunk_tree ${name}$side $mid $y $net $part $columns]
  }
  return $count
}

set box [[lindex [$port getBPins] 0] getBBox]
set port_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $::xae_dbu}]
set port_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $::xae_dbu}]
set core [$block getCoreArea]
set root_y [expr {min($port_y, [$core yMax] / double($::xae_dbu) - 2.0)}]
set centre_x [expr {([lindex $column_x 0] + [lindex $column_x end]) / 2.0}]

set root [trunk_buffer clktrunk_root $port_x $root_y $port_net]
set centre [trunk_run clktrunk_drop $port_x $root_y $centre_x $channel_y $root]
set taps [trunk_tree clktrunk_c $centre_x $channel_y $centre $column_x $columns]
global_connect
puts [format "Clock trunk: port at %.1f um, centre at (%.1f, %.1f) um, %d taps to %d partition pins" \
  $port_x $centre_x $channel_y $taps [llength $::xae_block_clocks]]

# ----------------------------------------------------------------------------
# Delay ahead of the register tree
# ----------------------------------------------------------------------------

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

# The register tree's root inputs all hang on the port net; the chain goes
# between them and the port, one buffer at a time, until the next buffer
# would overshoot
set clock_name $::env(XAE_TRUNK_CLOCK)
set root_inst [[lindex $register_roots 0] getInst]
lassign [$root_inst getLocation] chain_x chain_y
set heads $register_roots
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
  set master [[ord::get_db] findMaster $::xae_delay_cell]
  set inst [odb::dbInst_create $block $master clktrunk_delay_$k]
  $inst setLocation $chain_x [expr {$chain_y + ($k % 8) * [um 0.54] * ($chain_y > [$core yMax] / 2 ? -1 : 1)}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block clktrunk_delay_${k}_net]
  $net setSigType CLOCK
  foreach iterm $heads {
    $iterm connect $net
  }
  [$inst findITerm A] connect $port_net
  [$inst findITerm Y] connect $net
  set heads [list [$inst findITerm A]]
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
