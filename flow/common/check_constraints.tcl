# ----------------------------------------------------------------------------
# check_constraints.tcl  Fail on a constraint that names nothing
# ----------------------------------------------------------------------------

# The timer is cleared and the SDC read again, with each object query made to
# fail when it finds nothing. The clearing also drops exceptions that named
# the flops before their swap to scan twins, which would otherwise be written
# out with an empty -from or -to.
set ::xae_empty_queries {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$query ::xae_raw_$query
  proc ::$query {args} [string map [list QUERY $query] {
    set result [::xae_raw_QUERY {*}$args]
    if {[llength $result] == 0 && "-quiet" ni $args} {
      lappend ::xae_empty_queries "QUERY $args"
    }
    return $result
  }]
}

set sdc_file $::env(RESULTS_DIR)/1_synth.sdc
sta::clear_sta
set status [catch {read_sdc $sdc_file} message]

foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$query {}
  rename ::xae_raw_$query ::$query
}

if {$status != 0} {
  utl::error FLW 940 "Reading $sdc_file failed: $message"
}
if {[llength $::xae_empty_queries] > 0} {
  foreach query $::xae_empty_queries {
    puts "Matches nothing: $query"
  }
  utl::error FLW 941 "[llength $::xae_empty_queries] constraint queries in $sdc_file match nothing"
}
puts "Constraints: every query in [file tail $sdc_file] matches"
