# ----------------------------------------------------------------------------
# pre_global_route.tcl  Padding ahead of repair and legalization
# ----------------------------------------------------------------------------

# Clock trunk layers come from MIN_CLK_ROUTING_LAYER and MAX_ROUTING_LAYER,
# which the router applies to the nets above the leaves.
source $::env(XAE_FLOW)/common/padding.tcl
