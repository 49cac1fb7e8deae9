# ----------------------------------------------------------------------------
# post_pdn.tcl  Top M6 and M7 straps, drops onto partitions, feed points
# ----------------------------------------------------------------------------

source $::env(XAE_FLOW)/common/narrow_straps.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]

# M6 straps stop short of the partitions, whose M6 is their own
set halo [ord::microns_to_dbu 0.5]
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] == "xae_slice"} {
    set box [$inst getBBox]
    lappend partitions [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                             [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
narrow_straps M6 $core_box {VDD 0.080 VSS 0.208} 2.56 $partitions

# M7 straps run over everything, on the same free tracks of the reserved
# period and twice as often as the M6 straps. Each partition draws about
# 67 mA a rail, which sign-off feeds in at the middle of its M6 pins, so the
# straps and their vias there carry it all.
narrow_straps M7 $core_box {VDD 0.080 VSS 0.208} 1.28 {}

# A row of VIA78 cuts along each M7 strap under an M8 strap, 0.048 um apart
# (V7 spacing 0.046), where one cut of 8.2 ohm made the largest single drop
set cut_pitch 0.08
foreach net {VDD VSS} {
  set drops [narrow_vias $net M6 M7 VIA67 [block_pin_boxes xae_slice $net M6]]
  puts "Supply: $net [narrow_vias $net M5 M6 VIA56] M5-M6, $drops M6-M7 ([llength [block_pin_boxes xae_slice $net M6]] partition pins), [narrow_vias $net M7 M8 VIA78 {} $cut_pitch] M7-M8 vias"
}

source $::env(XAE_FLOW)/common/reserve_tracks.tcl

# M8 and M9 have no resistance in the platform's RC setting
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
source $::env(XAE_FLOW)/common/check_supply.tcl
source $::env(XAE_FLOW)/xae_top/feed_points.tcl

# Reset pipeline
source $::env(XAE_FLOW)/xae_top/reset_registers.tcl
