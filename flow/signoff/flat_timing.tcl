# ----------------------------------------------------------------------------
# flat_timing.tcl  Flat timing and clock skew of one mode and corner
# ----------------------------------------------------------------------------

set mode        $::env(XAE_FLAT_MODE)
set corner      $::env(XAE_FLAT_CORNER)
set report      $::env(XAE_FLAT_REPORT)
set results     $::env(XAE_FLAT_RESULTS)
set no_spef     [expr {$::env(XAE_FLAT_NO_SPEF) eq "1"}]
set ideal       [expr {$::env(XAE_FLAT_IDEAL_CLOCKS) eq "1"}]
set path_count  $::env(XAE_FLAT_PATHS)
set skew_limit  100.0

# Every verdict of a development run carries its shortcut
set caveat ""
if {$no_spef} {
  append caveat " \[NO SPEF, development only\]"
}
if {$ideal} {
  append caveat " \[IDEAL CLOCKS, development only\]"
}

close [open $report w]
close [open $results w]

proc note {args} {
  set file [open $::report a]
  puts $file [join $args]
  close $file
}

proc verdict {kind item text pass} {
  set status [expr {$pass eq "info" ? "INFO" : ($pass ? "PASS" : "FAIL")}]
  set line "$kind $::mode $::corner $item: $text $status$::caveat"
  set file [open $::results a]
  puts $file $line
  close $file
  puts $line
}

proc picoseconds {seconds} {
  return [format %.1f [sta::time_sta_ui $seconds]]
}

proc level {pin} {
  if {[regexp {^(u_slice[0-9]+)/} [get_full_name $pin] -> name]} {
    return $name
  }
  return top
}

# ============================================================================
# Libraries and netlists
# ============================================================================

# The kit's Liberty files put timing groups on output pins, warning 1212 by
# the thousand. Every other warning fails the run.
suppress_msg 1212
foreach lib $::env(XAE_FLAT_LIBERTY) {
  read_liberty $lib
}

read_verilog $::env(XAE_FLAT_SLICE_NETLIST)
read_verilog $::env(XAE_FLAT_TOP_NETLIST)
link_design xae_top

# Netlist check
set slices [lmap cell [get_cells -quiet * -filter "ref_name == xae_slice"] { get_full_name $cell }]
set slices [lsort -dictionary $slices]

set unlinked {}
set leaves 0
set iterator [sta::leaf_instance_iterator]
while {[$iterator has_next]} {
  set instance [$iterator next]
  incr leaves
  if {[$instance liberty_cell] eq "NULL"} {
    lappend unlinked [get_full_name $instance]
  }
}
$iterator finish

note "$mode mode, $corner corner"
note ""
note "Top netlist        $::env(XAE_FLAT_TOP_NETLIST)"
note "Partition netlist  $::env(XAE_FLAT_SLICE_NETLIST)"
note "Constraints        $::env(XAE_FLAT_SDC)"
note "Leaf instances     $leaves"
note "Partitions         $slices"
foreach name [lrange $unlinked 0 49] {
  note "Unlinked           $name"
}

set linked [expr {[llength $unlinked] == 0 && [llength $slices] == 8}]
verdict flat_timing link \
  "[llength $slices] partitions, [llength $unlinked] unlinked instances" $linked
if {!$linked} {
  exit 1
}

# ============================================================================
# Parasitics
# ============================================================================

# Each copy of the partition takes the partition's SPEF under its own path
if {!$no_spef} {
  note "Top SPEF           $::env(XAE_FLAT_TOP_SPEF)"
  note "Partition SPEF     $::env(XAE_FLAT_SLICE_SPEF)"
  read_spef $::env(XAE_FLAT_TOP_SPEF)
  foreach slice $slices {
    read_spef -path $slice $::env(XAE_FLAT_SLICE_SPEF)
  }

  # A driver with no load, such as an unused input port, has no wire in the
  # SPEF and is not counted
  with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  set missing {}
  set partial {}
  set unloaded {}
  set section ""
  foreach line [split $text "\n"] {
    if {[regexp {^Found \d+ unannotated} $line]} {
      set section missing
    } elseif {[regexp {^Found \d+ partially} $line]} {
      set section partial
    } elseif {$section ne "" && [string trim $line] ne ""} {
      set name [string trim $line]
      set pin [sta::find_pin $name]
      set loads 0
      if {$pin ne "NULL"} {
        set connected [$pin connected_pin_iterator]
        while {[$connected has_next]} {
          set other [$connected next]
          if {[$other is_load] && ![$other is_hierarchical]} {
            incr loads
          }
        }
        $connected finish
      }
      if {$pin ne "NULL" && $loads == 0 && $section eq "missing"} {
        lappend unloaded $name
      } else {
        lappend $section $name
      }
    }
  }
  note ""
  note "Unannotated drivers with loads   [llength $missing]"
  note "Partially annotated drivers      [llength $partial]"
  note "Unannotated drivers with no load [llength $unloaded]"
  foreach name [lrange $missing 0 49] {
    note "  unannotated  $name"
  }
  foreach name [lrange $partial 0 49] {
    note "  partial      $name"
  }
  foreach name $unloaded {
    note "  no load      $name"
  }
  if {![regexp -line {^Found \d+ partially} $text]} {
    verdict flat_timing parasitics "no annotation report from report_parasitic_annotation" 0
  } else {
    verdict flat_timing parasitics \
      "[llength $missing] unannotated and [llength $partial] partially annotated drivers with loads" \
      [expr {[llength $missing] == 0 && [llength $partial] == 0}]
  }
} else {
  note "Parasitics         none, wires are timed as ideal"
}

# ============================================================================
# Constraints
# ============================================================================

# The SDC measures its port budgets from the mean clock arrival, which needs
# the tree marked as built before it is read
if {!$ideal} {
  set ::clock_tree_built 1
}
source $::env(XAE_FLAT_SDC)
if {!$ideal} {
  set_propagated_clock [all_clocks]
}

# OpenSTA passes no rising edge through an ICG whose SE is held at 1, which
# would leave every gated register of the shift mode untimed. test_mode
# drives only the gates' SE, so its case is lifted in shift and the gates are
# timed as gates.
if {$mode == "shift"} {
  unset_case_analysis [get_ports test_mode]
}

# ============================================================================
# Slack
# ============================================================================

note ""
note "Slack"
note ""
foreach check {setup hold} side {max min} {
  set worst [sta::worst_slack_cmd $side]
  set total [sta::total_negative_slack_cmd $side]
  set count [sta::endpoint_violation_count $side]
  set worst [picoseconds $worst]
  set total [picoseconds $total]
  note [format "%-6s  WNS %10s ps  TNS %12s ps  %6d violating endpoints" $check $worst $total $count]
  verdict flat_timing $check "WNS $worst ps, TNS $total ps, $count violating endpoints" \
    [expr {$worst >= 0.0}]
}

# Worst paths
note ""
note "Worst endpoints of each path group"
report_checks -path_delay max -group_path_count $path_count -endpoint_path_count 1 \
  -format end -digits 1 >> $report
report_checks -path_delay min -group_path_count $path_count -endpoint_path_count 1 \
  -format end -digits 1 >> $report

note ""
note "Worst path of each path group"
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 1 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 >> $report

# ============================================================================
# Paths between levels
# ============================================================================

# A path that passes a partition pin runs between two partitions or between
# a partition and the top. Each chain is searched pin group by pin group,
# in and out of every copy, so a hop shows up on both of its sides.
set chains {
  bcast  {bcast_in_* bcast_out_*}
  row    {row_in_* row_out_*}
  credit {credit_in credit_out}
  scan   {scan_in* scan_out* scan_en}
  reset  {rst_n}
}

proc worst_through {pins side} {
  set ends [find_timing_paths -through $pins -path_delay $side \
              -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    return {}
  }
  set end [lindex $ends 0]
  return [list [$end slack] [get_property $end startpoint] [get_property $end endpoint]]
}

note ""
note "Paths between levels, worst of each chain, partition and direction"
note ""
note [format "%-7s %-9s %-4s  %9s %-9s %-9s  %9s %-9s %-9s" \
        Chain Partition Pins Setup From To Hold From To]
set crossing_pins {}
set crossing_worst {setup {} hold {}}
dict for {chain patterns} $chains {
  set chain_pins {}
  foreach slice $slices {
    set pins [get_pins -quiet [lmap pattern $patterns { string cat $slice/$pattern }]]
    lappend chain_pins {*}$pins
    foreach direction {input output} label {in out} {
      set group [lsearch -all -inline -exact -index 1 \
                   [lmap pin $pins { list $pin [get_property $pin direction] }] $direction]
      if {![llength $group]} {
        continue
      }
      set group [lmap entry $group { lindex $entry 0 }]
      set row [list $chain $slice $label]
      foreach check {setup hold} side {max min} {
        set found [worst_through $group $side]
        if {![llength $found]} {
          lappend row - - -
          continue
        }
        lassign $found slack start end
        lappend row [picoseconds $slack] [level $start] [level $end]
        set worst [dict get $crossing_worst $check]
        if {![llength $worst] || $slack < [lindex $worst 0]} {
          dict set crossing_worst $check [list $slack $chain [level $start] [level $end]]
        }
      }
      note [format "%-7s %-9s %-4s  %9s %-9s %-9s  %9s %-9s %-9s" {*}$row]
    }
  }
  dict set crossing_pins $chain $chain_pins
}

foreach check {setup hold} side {max min} {
  set worst [dict get $crossing_worst $check]
  if {![llength $worst]} {
    verdict flat_timing "crossing $check" "no constrained path between levels" 0
    continue
  }
  lassign $worst slack chain from to
  verdict flat_timing "crossing $check" "worst [picoseconds $slack] ps ($chain, $from to $to)" \
    [expr {$slack >= 0.0}]
}

note ""
note "Worst path between levels on each chain"
dict for {chain pins} $crossing_pins {
  if {![llength $pins]} {
    continue
  }
  note ""
  note "Chain $chain"
  foreach side {max min} {
    report_checks -through $pins -path_delay $side -group_path_count 1 -endpoint_path_count 1 \
      -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
  }
}

# ============================================================================
# Clock skew across levels
# ============================================================================

# The active edge of a register's clock pin is the edge of its clock-to-output
# arc. A register whose output is itself a clock (a divider) is no sink of the
# tree and is left out.
proc active_edge {vertex} {
  set active ""
  set edges [$vertex out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] ni {"Reg Clk to Q" "Latch En to Q"}} {
      continue
    }
    if {[sta::is_clock [$edge to_pin]]} {
      set active divider
      break
    }
    set active [[lindex [$edge timing_arcs] 0] from_edge_name]
  }
  $edges finish
  return $active
}

# Early latency is the least min arrival of the active edge, late latency the
# greatest max arrival, each less the time of the source edge it came from.
# The arrival of an ideal clock still holds the network delay, which timing
# replaces by the ideal latency of zero.
proc pin_latencies {vertex edge} {
  set found {}
  foreach side {min max} {
    set paths [$vertex path_iterator $edge $side]
    while {[$paths has_next]} {
      set path [$paths next]
      set tag [$path tag]
      if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (prop|ideal)\)} $tag -> clock mark kind]} {
        continue
      }
      set source [expr {$mark eq "^" ? "rise" : "fall"}]
      set latency [expr {[$path arrival] - [[sta::find_clock $clock] time $source]}]
      if {$kind eq "ideal"} {
        set latency 0.0
      }
      if {![dict exists $found $clock $side]} {
        dict set found $clock $side $latency
      } else {
        dict set found $clock $side [tcl::mathfunc::$side [dict get $found $clock $side] $latency]
      }
    }
    $paths finish
  }
  return $found
}

# Latency of every register clock pin
set sinks {}
set dividers {}
set no_edge {}
set unclocked {}
foreach pin [all_registers -clock_pins] {
  set vertex [lindex [$pin vertices] 0]
  set edge [active_edge $vertex]
  if {$edge eq "divider"} {
    lappend dividers [get_full_name $pin]
    continue
  }
  if {$edge eq ""} {
    lappend no_edge [get_full_name $pin]
    continue
  }
  set cell [get_property [get_property [$pin instance] liberty_cell] name]
  set kind [expr {[string match fakeram* $cell] ? "memory" : "flop"}]
  set latencies [pin_latencies $vertex $edge]
  if {![dict size $latencies]} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  dict for {clock sides} $latencies {
    if {[dict size $sides] != 2} {
      continue
    }
    dict lappend sinks $clock [list [get_full_name $pin] [level $pin] $kind $edge \
                                 [dict get $sides min] [dict get $sides max]]
  }
}

proc spread {entries} {
  set early [lmap entry $entries { lindex $entry 4 }]
  set late  [lmap entry $entries { lindex $entry 5 }]
  set early_min [tcl::mathfunc::min {*}$early]
  set early_max [tcl::mathfunc::max {*}$early]
  set late_min  [tcl::mathfunc::min {*}$late]
  set late_max  [tcl::mathfunc::max {*}$late]
  return [list [llength $entries] $early_min $early_max $late_min $late_max \
            [expr {max($early_max - $early_min, $late_max - $late_min)}]]
}

note ""
note "Clock latency at register clock pins, in ps"
note ""
note "The latency of a pin is the arrival of its active edge less the time of the"
note "source clock edge, as propagated by the timer with the derates of the"
note "constraints. Early latency is taken from min paths, late latency from max"
note "paths. The spread of a group is the larger of its late and its early"
note "spread (greatest less least). The limit of $skew_limit ps applies to clk over"
note "all registers, flip-flops of every level and memories together."
note ""
note "Registers whose output is a clock: [llength $dividers]"
note "Register clock pins with no clock-to-output arc: [llength $no_edge]"
note "Register clock pins with no clock at the active edge: [llength $unclocked]"
foreach name [lrange [concat $no_edge $unclocked] 0 19] {
  note "  $name"
}

# A register that no clock reaches at its active edge launches and captures
# nothing, so its paths would pass untimed
set registers [expr {[llength [all_registers -clock_pins]] - [llength $dividers]}]
set blind [expr {[llength $no_edge] + [llength $unclocked]}]
verdict flat_timing "clocked registers" \
  "$blind of $registers register clock pins see no clock at the active edge" [expr {$blind == 0}]
foreach clock [lmap clock [all_clocks] { get_name $clock }] {
  note ""
  note "Clock $clock"
  note ""
  if {![dict exists $sinks $clock]} {
    note "No register clock pin is reached"
    verdict clock_skew $clock "no register clock pin reached" [expr {$clock eq "clk" ? 0 : "info"}]
    continue
  }
  set entries [dict get $sinks $clock]
  set groups [list "all registers" $entries \
                "flip-flops" [lsearch -all -inline -exact -index 2 $entries flop] \
                "memories" [lsearch -all -inline -exact -index 2 $entries memory]]
  foreach name [concat top $slices] {
    set owned [lsearch -all -inline -exact -index 1 $entries $name]
    lappend groups "flip-flops $name" [lsearch -all -inline -exact -index 2 $owned flop]
  }
  note [format "%-22s %6s  %9s %9s  %9s %9s  %8s" \
          Group Pins "Early min" "Early max" "Late min" "Late max" Spread]
  foreach {name group} $groups {
    if {![llength $group]} {
      note [format "%-22s %6d" $name 0]
      continue
    }
    set times [lassign [spread $group] count]
    note [format "%-22s %6d  %9s %9s  %9s %9s  %8s" $name $count \
            {*}[lmap time $times { picoseconds $time }]]
  }

  # Extremes and memories
  set by_late [lsort -real -index 5 $entries]
  note ""
  note "Earliest and latest register clock pins by late latency, early and late"
  foreach entry [concat [lrange $by_late 0 4] [lrange $by_late end-4 end]] {
    lassign $entry name owner kind edge early late
    note [format "  %9s %9s  %-4s  %s" [picoseconds $early] [picoseconds $late] $edge $name]
  }

  note ""
  note "Memory clock pins, early and late latency"
  foreach entry [lsort -index 0 [lsearch -all -inline -exact -index 2 $entries memory]] {
    lassign $entry name owner kind edge early late
    note [format "  %9s %9s  %-4s  %s" [picoseconds $early] [picoseconds $late] $edge $name]
  }

  # Verdict on clk only
  set widest [lindex [spread $entries] end]
  set text "[picoseconds $widest] ps over [llength $entries] register clock pins"
  if {$clock eq "clk"} {
    verdict clock_skew $clock $text [expr {[sta::time_sta_ui $widest] <= $skew_limit}]
  } else {
    verdict clock_skew $clock $text info
  }
}

# Timer's own latency summary for comparison
note ""
report_clock_latency -digits 1 >> $report

set file [open $results a]
puts $file complete
close $file
