# ----------------------------------------------------------------------------
# check_supply.tcl  Fail on an unconnected supply pin or grid
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set open_pins {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] == "NULL"} {
      lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $open_pins] > 0} {
  utl::error FLW 960 "[llength $open_pins] supply pins unconnected: [lrange $open_pins 0 9]"
}

foreach net {VDD VSS} {
  if {[$block findNet $net] == "NULL"} {
    utl::error FLW 961 "No supply net $net"
  }
  if {[catch {check_power_grid -net $net -error_file $::env(REPORTS_DIR)/grid_$net.rpt} message]} {
    utl::error FLW 962 "Grid of $net fails: $message"
  }
}
puts "Supply: every supply pin connected, VDD and VSS grids checked"
