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

# A branch net of the tree whose loads lie far apart comes out much slower
# once routed than the tree stage's estimate: in run clean-d2ad4ae one of
# 10 leaf buffers over 83 x 59 um (245 um of M5 and M6) reached its far
# load 42.9 ps after its driver on the estimate and 95.9 ps once routed,
# and its registers were the partition's latest. The loads of each branch
# net whose span (width plus height) passes XAE_BRANCH_SPAN um are split in
# halves across their longer side until each part is within it, and each
# part gets a buffer of its own at its centre, ahead of the balancing.
proc branch_parts {loads limit} {
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$width + $height <= $limit || [llength $loads] < 2} {
    return [list $loads]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $axis $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [branch_parts [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                 [branch_parts [lrange $sorted $half end] $limit]]
}
set branch_cuts 0
if {[info exists ::env(XAE_BRANCH_SPAN)] && $::env(XAE_BRANCH_SPAN) > 0} {
  set branch_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set loads {}
    set branch 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || [string match clkload* [$inst getName]]} {
        continue
      }
      set master [$inst getMaster]
      if {[$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]])} {
        set branch 0
        break
      }
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $iterm [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    }
    if {$branch && [llength $loads] > 1} {
      lappend branch_nets [list $net $loads]
    }
  }
  foreach entry $branch_nets {
    lassign $entry net loads
    set parts [branch_parts $loads $::env(XAE_BRANCH_SPAN)]
    if {[llength $parts] < 2} {
      continue
    }
    set sta_pins {}
    foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
      dict set sta_pins [sta::sta_to_db_pin $pin] $pin
    }
    foreach part $parts {
      set x 0.0
      set y 0.0
      set pins {}
      foreach load $part {
        lassign $load iterm load_x load_y
        set x [expr {$x + $load_x / [llength $part]}]
        set y [expr {$y + $load_y / [llength $part]}]
        lappend pins [dict get $sta_pins $iterm]
      }
      insert_buffer -buffer_cell $::env(XAE_BRANCH_BUFFER) -net [get_nets [$net getName]] -load_pins $pins \
        -location [list $x $y] -buffer_name clkbranch_$branch_cuts -net_name clkbranch_net_$branch_cuts
      [[lindex [lindex $part 0] 0] getNet] setSigType CLOCK
      incr branch_cuts
    }
    puts [format "Clock: branch %s of %d loads cut in %d" [$net getName] [llength $loads] [llength $parts]]
  }
}
puts "Clock: $branch_cuts buffers on cut branches"

# The partition's chain registers stand in a column at its east edge, and
# the tree builder gave 20 of them one leaf 55 um tall. Its far registers
# saw 138 ps of clock slew at TT in run clean-a594483, against 60 ps. A
# leaf whose registers span more than XAE_LEAF_SPAN (um, width plus
# height) is cut along its long side into parts within it, each on a leaf
# buffer of its own. The driver counts in the span too: at the top of run
# clean-d2ad4ae a leaf driver stood 50 um from its eight encoder registers,
# whose clock pins saw 128.4 ps of slew at TT. Such a leaf gets a buffer
# among its registers even where they lie close together.
set span_limit $::env(XAE_LEAF_SPAN)
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set sinks {}
  set leaf 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver $inst
    } elseif {[string match clkload* [$inst getName]]} {
      continue
    } elseif {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock] \
                || [string match ICG* [[$inst getMaster] getName]]} {
      set leaf 0
    } else {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    }
  }
  if {!$leaf || $driver == "" || [llength $sinks] < 2} {
    continue
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  lassign [$driver getLocation] driver_x driver_y
  set reach_xs [concat $xs [ord::dbu_to_microns $driver_x]]
  set reach_ys [concat $ys [ord::dbu_to_microns $driver_y]]
  set reach [expr {[tcl::mathfunc::max {*}$reach_xs] - [tcl::mathfunc::min {*}$reach_xs] \
                   + [tcl::mathfunc::max {*}$reach_ys] - [tcl::mathfunc::min {*}$reach_ys]}]
  if {$reach <= $span_limit} {
    continue
  }
  set parts [expr {max(1, int(ceil(($width + $height) / $span_limit)))}]
  set axis [expr {$height > $width ? 2 : 1}]
  set low [tcl::mathfunc::min {*}[expr {$axis == 2 ? $ys : $xs}]]
  set step [expr {max($width, $height, 0.001) / $parts}]
  set sta_pins {}
  foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
    dict set sta_pins [sta::sta_to_db_pin $pin] $pin
  }
  # Parts of equal length, not of equal count: cut by count, a column of 9
  # and 11 registers put one register 54 um from the other nine of its part
  # (clock-pin slew 183.7 ps at TT in run clean-1aacbcd)
  set count [llength $sinks]
  for {set part 0} {$part < $parts} {incr part} {
    set members {}
    foreach sink $sinks {
      set offset [expr {min(int(([lindex $sink $axis] - $low) / $step), $parts - 1)}]
      if {$offset == $part} {
        lappend members $sink
      }
    }
    if {[llength $members] == 0} {
      continue
    }
    set x 0.0
    set y 0.0
    set pins {}
    foreach member $members {
      lassign $member iterm member_x member_y
      set x [expr {$x + $member_x / [llength $members]}]
      set y [expr {$y + $member_y / [llength $members]}]
      lappend pins [dict get $sta_pins $iterm]
    }
    insert_buffer -buffer_cell $::xae_balance_cell -net [get_nets [$net getName]] -load_pins $pins \
      -location [list $x $y] -buffer_name clksplit_$split -net_name clksplit_net_$split
    [[lindex [lindex $members 0] 0] getNet] setSigType CLOCK
    incr split
  }
  puts [format "Clock: leaf %s of %d registers over %.1f x %.1f um, %.1f um with its driver, cut in %d" \
    [$net getName] $count $width $height $reach $parts]
}
puts "Clock: $split leaf buffers on cut leaves"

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

# Skew parts against their budget. A tree that misses its part goes no
# further.
estimate_parasitics -placement
set ::env(XAE_SKEW_STAGE) "clock tree"
set ::env(XAE_SKEW_REPORT) $::env(REPORTS_DIR)/skew_cts.rpt
set ::env(XAE_SKEW_ENFORCE) 1
source $::env(XAE_FLOW)/common/report_skew.tcl
