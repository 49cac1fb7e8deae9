# ----------------------------------------------------------------------------
# post_global_place.tcl  Scan chains and endpoint check
# ----------------------------------------------------------------------------

source $::env(XAE_FLOW)/common/scan_stitch.tcl
source $::env(XAE_FLOW)/common/check_endpoints.tcl
