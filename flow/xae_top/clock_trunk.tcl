# ----------------------------------------------------------------------------
# clock_trunk.tcl  The top's clock trunk to partitions and strips
# ----------------------------------------------------------------------------

# Sourced ahead of the tree builder, once the partitions' clock pins are off
# the clock (pre_cts.tcl, ::xae_block_clocks). The trunk runs from the clk
# port at the north edge down the channel below it to the central channel,
# and along the central channel as a balanced binary tree to one tap for
# each column of partitions. Two more runs along the central channel end in
# a tap for each strip, which takes the strip's registers and clock gates,
# so the tree builder only builds each strip's own tree below its tap.
# Buffers stand at most XAE_TRUNK_SEGMENT um apart. The partitions' pins go
# onto their column taps after the tree (trunk_delay.tcl).

set ::xae_trunk_cell  BUFx12f_ASAP7_75t_L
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

# Loads of the port: the strips' registers and clock gates
set strip_sinks [$port_net getITerms]
if {[llength $strip_sinks] == 0} {
  utl::error FLW 1012 "Clock trunk: the port $::env(XAE_TRUNK_CLOCK) drives no register"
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

# Balanced binary tree over the columns from node (x, y) with input net.
# Each column's tap net waits in ::xae_column_taps for its partitions.
set ::xae_column_taps {}
proc trunk_tree {name x y from xs} {
  if {[llength $xs] == 1} {
    dict set ::xae_column_taps [lindex $xs 0] [trunk_run ${name}_tap $x $y [lindex $xs 0] $y $from]
    return
  }
  set half [expr {[llength $xs] / 2}]
  foreach part [list [lrange $xs 0 [expr {$half - 1}]] [lrange $xs $half end]] side {w e} {
    set mid [expr {([lindex $part 0] + [lindex $part end]) / 2.0}]
    set net [trunk_run ${name}$side $x $y $mid $y $from]
    trunk_tree ${name}$side $mid $y $net $part
  }
}

set box [[lindex [$port getBPins] 0] getBBox]
set port_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $::xae_dbu}]
set port_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $::xae_dbu}]
set core [$block getCoreArea]
set root_y [expr {min($port_y, [$core yMax] / double($::xae_dbu) - 2.0)}]
set centre_x [expr {([lindex $column_x 0] + [lindex $column_x end]) / 2.0}]

# Rows of the runs along the central channel. The grid's supply straps on
# the lower trunk layer cross the channel in pairs, and in run
# clean-1aacbcd the column run east of the centre shared its routing row
# with the east strip's run beside a pair, left the layer 17 times and
# clocked the east columns 25 ps late. The column tree runs in the middle
# of the free band above the channel's centre and the strip runs in the
# band below it.
set trunk_layer [[ord::get_db_tech] findLayer [lindex $::env(XAE_CLOCK_TRUNK_LAYERS) 0]]
set straps {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] != $trunk_layer} {
        continue
      }
      if {[$box xMin] <= [um $centre_x] && [$box xMax] >= [um $centre_x]} {
        lappend straps [list [expr {[$box yMin] / $::xae_dbu}] [expr {[$box yMax] / $::xae_dbu}]]
      }
    }
  }
}
set above ""
set below ""
set straps [lsort -real -index 0 $straps]
foreach lower [lrange $straps 0 end-1] upper [lrange $straps 1 end] {
  set low [lindex $lower 1]
  set high [lindex $upper 0]
  if {$high - $low < 1.0} {
    continue
  }
  set middle [expr {($low + $high) / 2.0}]
  if {$middle >= $channel_y && $above eq ""} {
    set above $middle
  }
  if {$middle < $channel_y} {
    set below $middle
  }
}
if {$above eq "" || $below eq ""} {
  utl::error FLW 1017 "Clock trunk: no free band on [$trunk_layer getName] above and below the channel centre"
}
puts [format "Clock trunk: column tree at y = %.2f um, strip runs at y = %.2f um" $above $below]

set root [trunk_buffer clktrunk_root $port_x $root_y $port_net]
set centre [trunk_run clktrunk_drop $port_x $root_y $centre_x $channel_y $root]
set ::xae_trunk_centre [$centre getName]
trunk_tree clktrunk_c $centre_x $above $centre $column_x
dict for {x net} $::xae_column_taps {
  dict set ::xae_column_taps $x [$net getName]
}

# ----------------------------------------------------------------------------
# Strip taps
# ----------------------------------------------------------------------------

# Sinks west of the centre go to the west strip's tap, the others east. Each
# tap stands in the central channel at the mean x of its sinks.
#
# The reset pipeline's registers stand side by side across the centre, and
# all of them go to the west tap. Split between the taps in run
# clean-1aa452e, the hop from reset_pipe[2] on the west tree to reset_pipe[3]
# on the east one saw the capture clock 87 ps late at FF and missed hold by
# 7.7 ps once routed.
set strips {}
foreach iterm $strip_sinks {
  lassign [$iterm getAvgXY] found x y
  set x [expr {double($x) / $::xae_dbu}]
  set side [expr {$x < $centre_x ? "west" : "east"}]
  if {[string match $::env(XAE_RESET_REGISTERS) [[$iterm getInst] getName]]} {
    set side west
  }
  dict lappend strips $side [list $iterm $x]
}
set ::xae_strip_heads {}
set strip_nets {}
foreach side [lsort [dict keys $strips]] {
  set sinks [dict get $strips $side]
  set sum 0.0
  foreach sink $sinks {
    set sum [expr {$sum + [lindex $sink 1]}]
  }
  set tap_x [expr {$sum / [llength $sinks]}]
  set tap [trunk_run clktrunk_$side $centre_x $channel_y $tap_x $below $centre]
  foreach sink $sinks {
    [lindex $sink 0] connect $tap
  }
  lappend ::xae_strip_heads [[$block findInst clktrunk_${side}_1] findITerm A]
  lappend strip_nets [$tap getName]
  puts [format "Clock trunk: %s strip tap at %.1f um, %d sinks" $side $tap_x [llength $sinks]]
}
global_connect
puts [format "Clock trunk: port at %.1f um, centre at (%.1f, %.1f) um, %d column taps to %d partition pins" \
  $port_x $centre_x $channel_y [dict size $::xae_column_taps] [llength $::xae_block_clocks]]

# ----------------------------------------------------------------------------
# Tree builder's nets
# ----------------------------------------------------------------------------

# With -clk_nets the tree builder leaves the trunk alone and builds trees
# only on the nets named. A gated net gets a tree only when it is named
# too, so every clock gate's output and every other clock's port net is.
set tree_nets $strip_nets
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] != "NULL"} {
      lappend tree_nets [[$iterm getNet] getName]
    }
  }
}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm == "NULL" || [set net [$bterm getNet]] == "NULL"} {
      continue
    }
    if {[$net getName] != [$port_net getName]} {
      lappend tree_nets [$net getName]
    }
  }
}
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -clk_nets [join $tree_nets " "]]
puts "Clock trunk: tree builder on [llength $tree_nets] nets"
