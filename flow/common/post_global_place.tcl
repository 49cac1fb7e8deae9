# ----------------------------------------------------------------------------
# post_global_place.tcl  Scan chains and endpoint check
# ----------------------------------------------------------------------------

source $::env(XAE_FLOW)/common/scan_stitch.tcl
source $::env(XAE_FLOW)/common/check_endpoints.tcl

# Cells held in place through global placement are free again
set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[odb::dbBoolProperty_find $inst xae_held] ne "NULL"} {
    $inst setPlacementStatus PLACED
    incr released
  }
}
puts "Placement: $released cells held through global placement are free again"

if {[info exists ::env(XAE_PORT_BUFFER_REACH)]} {
  source $::env(XAE_FLOW)/common/port_buffers.tcl
}
