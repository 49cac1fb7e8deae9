# ----------------------------------------------------------------------------
# post_floorplan.tcl  Scan flops and constraint checks
# ----------------------------------------------------------------------------

source $::env(XAE_FLOW)/common/scan_insert.tcl
source $::env(XAE_FLOW)/common/check_constraints.tcl

# Tie cells that repair_tie_fanout dropped beside the unplaced macros sit off
# the rows until global placement; they are left unplaced for it instead.
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] == "PLACED"} {
    $inst setPlacementStatus NONE
  }
}
