# ----------------------------------------------------------------------------
# pre_global_route.tcl  Padding, layer adjustments and the trunk route
# ----------------------------------------------------------------------------

# Clock trunk layers come from MIN_CLK_ROUTING_LAYER and MAX_ROUTING_LAYER,
# which the router applies to the nets above the leaves.
source $::env(XAE_FLOW)/common/padding.tcl

# XAE_GRT_LAYER_ADJUSTMENTS: pairs of layer and capacity reduction that
# replace the platform's 0.25 on those layers. The reserved tracks are
# already blockages to the router, so the platform's figure counts them twice.
if { [info exists ::env(XAE_GRT_LAYER_ADJUSTMENTS)] } {
  foreach {layer adjustment} $::env(XAE_GRT_LAYER_ADJUSTMENTS) {
    puts "pre_global_route: $layer adjustment $adjustment"
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

# The stage's timing repair keeps a setup margin for detailed routing
set ::env(SETUP_SLACK_MARGIN) $::env(XAE_GRT_SETUP_MARGIN)

# Trunk routed ahead of the other nets, where the level asks for it
if {[info exists ::env(XAE_TRUNK_ROUTE)] && $::env(XAE_TRUNK_ROUTE)} {
  source $::env(XAE_FLOW)/common/trunk_route.tcl
}
