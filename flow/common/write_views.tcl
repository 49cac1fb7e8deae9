# ----------------------------------------------------------------------------
# write_views.tcl  Abstract and one-corner Liberty view of a level
# ----------------------------------------------------------------------------

# One corner a session, because with several loaded every view takes the
# slow corner's clock-to-output and hides hold misses at the level above.
set level  $::env(XAE_LEVEL)
set corner $::env(XAE_CORNER)
set views  $::env(XAE_VIEWS)

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(XAE_LIBS) {
  read_liberty $lib
}
read_db $::env(XAE_ODB)

# With XAE_TIMING_VIEW set the constraints leave out set_driving_cell, which
# write_timing_model would count into every arc from the clock port
set ::env(XAE_TIMING_VIEW) 1
set routed [expr {[info exists ::env(XAE_SPEF)] && $::env(XAE_SPEF) != ""}]

# A level with its tree is timed through it, so the arcs carry its insertion
set ::clock_tree_built $::env(XAE_TREE_BUILT)
read_sdc $::env(XAE_SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Extracted parasitics of the routed level, else estimates from placement
if {$routed} {
  read_spef $::env(XAE_SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name ${level}_${corner} $views/${level}_${corner}.lib

# Mean register insertion, which the level above balances its tree against.
# Without a tree it is zero.
set sum 0.0
set count 0
dict for {clock pins} [::clock_arrival::latencies] {
  dict for {pin corners} $pins {
    set sum [expr {$sum + [lindex [dict values $corners] 0]}]
    incr count
  }
}
set file [open $views/${level}_${corner}.latency w]
puts $file "$corner [expr {$sum / $count}]"
close $file

# Window of the registers' clocks, flip-flops and memories, in ps: early
# least and greatest, late least and greatest. The level above checks its
# own registers against it (report_skew.tcl).
set early {}
set late {}
foreach pin [sta::all_registers -clock_pins] {
  set vertex [lindex [$pin vertices] 0]
  set edge [::clock_arrival::active_edge $vertex]
  if {$edge eq ""} {
    continue
  }
  foreach side {min max} {
    dict for {key time} [::clock_arrival::edges $vertex $edge $side] {
      if {[lindex $key 0] eq "clk"} {
        lappend [expr {$side eq "min" ? "early" : "late"}] [expr {$time * 1e12}]
      }
    }
  }
}
if {$::clock_tree_built && [llength $early] && [llength $late]} {
  set file [open $views/${level}_${corner}.window w]
  puts $file [format "%s %.1f %.1f %.1f %.1f" $corner [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early] \
                [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late]]
  close $file
}
if {$corner == "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/${level}.lef
}
puts "Views: $views/${level}_${corner}.lib"
