# ----------------------------------------------------------------------------
# post_pdn.tcl  Partition M6 straps and pins, reserved tracks, checks
# ----------------------------------------------------------------------------

source $::env(XAE_FLOW)/common/narrow_straps.tcl

# VDD on the first free M6 track of each period, VSS on the third, every
# 2.56 um (8 periods). A strap one track wide keeps 32 nm from a wire on the
# reserved track, which is the layer's spacing at that width.
set core [[ord::get_db_block] getCoreArea]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
narrow_straps M6 $core_box {VDD 0.080 VSS 0.208} 2.56 {}

foreach net {VDD VSS} {
  puts "Supply: [narrow_vias $net M5 M6 VIA56] vias from M5 to the $net straps on M6"
}
strap_pins VDD M6 POWER
strap_pins VSS M6 GROUND

# Obstructions on the reserved tracks come after the grid, because pdngen
# drops any strap that runs beside one
source $::env(XAE_FLOW)/common/reserve_tracks.tcl
source $::env(XAE_FLOW)/common/check_supply.tcl

# Output registers at their edges
source $::env(XAE_FLOW)/xae_slice/edge_registers.tcl
