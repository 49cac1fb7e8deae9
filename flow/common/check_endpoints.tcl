# ----------------------------------------------------------------------------
# check_endpoints.tcl  Fail on an unconstrained endpoint or unclocked register
# ----------------------------------------------------------------------------

utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock
set findings [utl::redirectStringEnd]
if {[string trim $findings] != ""} {
  puts $findings
  utl::error FLW 990 "Timing setup incomplete, see the lines above"
}
puts "Endpoints: every endpoint constrained, every register clocked"
