# ----------------------------------------------------------------------------
# report_skew.tcl  Clock skew parts of one level against its budget
# ----------------------------------------------------------------------------

# The skew budget across the levels is split into parts that each level
# meets on its own: the partition's spread over its flip-flops and memories,
# the spread of the partitions' clock pins at the top, and the top's own
# registers inside the window that the partitions' registers span. Each part
# is the larger of its early and its late spread (greatest less least), at
# every corner loaded, as the flat timing measures the whole.
# The stages after the tree read the flow's written SDC, which no longer
# sources the clock arrival procedures that the project's constraints use
if {[info commands ::clock_arrival::macros] eq ""} {
  source /opt/signoff/sdc.tcl
}

set skew_report $::env(XAE_SKEW_REPORT)
set skew_stage  $::env(XAE_SKEW_STAGE)
file mkdir [file dirname $skew_report]
set skew_file [open $skew_report w]
puts $skew_file "Clock skew parts at the $skew_stage stage, in ps"

# Early and late latency of each clk register pin, by corner
proc skew_latencies {vertex edge} {
  set found {}
  foreach side {min max} {
    dict for {key time} [::clock_arrival::edges $vertex $edge $side] {
      lassign $key clock corner
      if {$clock ne "clk"} {
        continue
      }
      set time [expr {$time * 1e12}]
      set index [expr {$side eq "min" ? 0 : 1}]
      if {![dict exists $found $corner]} {
        dict set found $corner {{} {}}
      }
      set pair [dict get $found $corner]
      set old [lindex $pair $index]
      lset pair $index [expr {$old eq "" ? $time : ($side eq "min" ? min($old, $time) : max($old, $time))}]
      dict set found $corner $pair
    }
  }
  return $found
}

# Partition window at each corner from its view: early min and max, late
# min and max over its registers
set window {}
if {[info exists ::env(XAE_SKEW_WINDOW)]} {
  foreach path $::env(XAE_SKEW_WINDOW) {
    set file [open $path]
    foreach line [split [string trim [read $file]] "\n"] {
      dict set window [lindex $line 0] [lrange $line 1 4]
    }
    close $file
  }
}

sta::worst_slack_cmd max
set hardened [::clock_arrival::macros]
set groups {}
foreach pin [sta::all_registers -clock_pins] {
  set vertex [lindex [$pin vertices] 0]
  set edge [::clock_arrival::active_edge $vertex]
  if {$edge eq ""} {
    continue
  }
  set cell [[[$pin instance] cell] name]
  if {$cell in $hardened && ![string match fakeram* $cell]} {
    set kind block
  } elseif {[string match fakeram* $cell]} {
    set kind memory
  } else {
    set kind flop
  }
  dict for {corner pair} [skew_latencies $vertex $edge] {
    lassign $pair early late
    if {$early eq "" || $late eq ""} {
      continue
    }
    set entry [list [sta::get_full_name $pin] $early $late]
    if {[dict exists $groups $corner $kind]} {
      dict set groups $corner $kind [linsert [dict get $groups $corner $kind] end $entry]
    } else {
      dict set groups $corner $kind [list $entry]
    }
  }
}
if {![dict size $groups]} {
  close $skew_file
  utl::error FLW 1010 "Skew: no clk register pin has a propagated latency"
}

proc skew_spread {entries} {
  set early [lmap entry $entries {lindex $entry 1}]
  set late [lmap entry $entries {lindex $entry 2}]
  set early_min [tcl::mathfunc::min {*}$early]
  set early_max [tcl::mathfunc::max {*}$early]
  set late_min [tcl::mathfunc::min {*}$late]
  set late_max [tcl::mathfunc::max {*}$late]
  return [list [llength $entries] $early_min $early_max $late_min $late_max \
            [expr {max($early_max - $early_min, $late_max - $late_min)}]]
}

proc skew_line {file name entries} {
  puts $file [format "  %-24s %6d %9.1f %9.1f %9.1f %9.1f %8.1f" $name {*}[skew_spread $entries]]
}

# Parts and their budgets
set parts {}
dict for {corner kinds} $groups {
  set flops [expr {[dict exists $kinds flop] ? [dict get $kinds flop] : {}}]
  set memories [expr {[dict exists $kinds memory] ? [dict get $kinds memory] : {}}]
  set blocks [expr {[dict exists $kinds block] ? [dict get $kinds block] : {}}]
  set registers [concat $flops $memories]
  puts $skew_file ""
  puts $skew_file "Corner $corner"
  puts $skew_file [format "  %-24s %6s %9s %9s %9s %9s %8s" Group Pins "Early min" "Early max" "Late min" "Late max" Spread]
  foreach {name entries} [list flip-flops $flops memories $memories registers $registers "partition clock pins" $blocks] {
    if {[llength $entries]} {
      skew_line $skew_file $name $entries
    }
  }

  # Earliest and latest registers by late latency
  set sorted [lsort -real -index 2 $registers]
  puts $skew_file "  Earliest: [join [lmap entry [lrange $sorted 0 2] {format "%s %.1f" {*}[lrange $entry 0 0] [lindex $entry 2]}] {, }]"
  puts $skew_file "  Latest:   [join [lmap entry [lrange $sorted end-2 end] {format "%s %.1f" {*}[lrange $entry 0 0] [lindex $entry 2]}] {, }]"

  if {![llength $blocks]} {
    set spread [lindex [skew_spread $registers] end]
    dict set parts "registers $corner" [list $spread $::env(XAE_SKEW_LEVEL)]
    continue
  }

  # Top: the partitions' clock pins and the top's registers against the
  # window their registers span
  set columns [lindex [skew_spread $blocks] end]
  dict set parts "partition clock pins $corner" [list $columns $::env(XAE_SKEW_COLUMNS)]
  if {![dict exists $window $corner]} {
    close $skew_file
    utl::error FLW 1011 "Skew: no partition window for corner $corner"
  }
  lassign [dict get $window $corner] early_min early_max late_min late_max
  set low_early [tcl::mathfunc::min {*}[lmap entry $blocks {expr {[lindex $entry 1] + $early_min}}]]
  set high_early [tcl::mathfunc::max {*}[lmap entry $blocks {expr {[lindex $entry 1] + $early_max}}]]
  set low_late [tcl::mathfunc::min {*}[lmap entry $blocks {expr {[lindex $entry 2] + $late_min}}]]
  set high_late [tcl::mathfunc::max {*}[lmap entry $blocks {expr {[lindex $entry 2] + $late_max}}]]
  puts $skew_file [format "  %-24s %6s %9.1f %9.1f %9.1f %9.1f %8.1f" "partition registers" "" \
                     $low_early $high_early $low_late $high_late [expr {max($high_early - $low_early, $high_late - $low_late)}]]
  set outside 0.0
  foreach entry $registers {
    lassign $entry name early late
    set outside [expr {max($outside, $low_early - $early, $early - $high_early, $low_late - $late, $late - $high_late)}]
  }
  dict set parts "top registers outside $corner" [list $outside $::env(XAE_SKEW_OUTSIDE)]
}

# Verdict
puts $skew_file ""
set over {}
dict for {name pair} $parts {
  lassign $pair value budget
  set state [expr {$value <= $budget ? "within" : "OVER"}]
  puts $skew_file [format "  %-34s %8.1f  budget %6.1f  %s" $name $value $budget $state]
  if {$value > $budget} {
    lappend over $name
  }
}
close $skew_file
set file [open $skew_report]
puts [read $file]
close $file
if {[llength $over] && [info exists ::env(XAE_SKEW_ENFORCE)] && $::env(XAE_SKEW_ENFORCE)} {
  utl::error FLW 1012 "Skew: [join $over {, }] over budget at the $skew_stage stage ($skew_report)"
}
