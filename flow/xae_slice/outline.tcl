# ----------------------------------------------------------------------------
# outline.tcl  Partition outline from the synthesized cell area
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set db [ord::get_db]

# Cell and macro area, flops counted as their scan twins
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^DFF([HL])QN(x\d+_ASAP7_75t_\w+)$} [$master getName] -> edge suffix]} {
    set twin [$db findMaster SDF${edge}${suffix}]
    if {$twin != "NULL"} {
      set area [expr {[ord::dbu_to_microns [$twin getWidth]] * [ord::dbu_to_microns [$twin getHeight]]}]
    }
  }
  set cell_area [expr {$cell_area + $area}]
}

# Utilization counts taps, repair and hold buffers on the final layout
set utilization $::env(XAE_UTILIZATION)
set growth $::env(XAE_AREA_GROWTH)
set margin $::env(XAE_CORE_MARGIN)
set die_height $::env(XAE_DIE_HEIGHT)
set core_height [expr {$die_height - 2 * $margin}]
set core_width [expr {($cell_area * $growth / $utilization + $macro_area) / $core_height}]

# Width on a grid common to the sites (0.054) and the M5 tracks (0.048)
set grid 0.432
set die_width [expr {ceil(($core_width + 2 * $margin) / $grid) * $grid}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$die_width - $margin}] [expr {$die_height - $margin}]]

set report [open $::env(REPORTS_DIR)/outline.txt w]
puts $report [format "cell_area_um2      %10.1f" $cell_area]
puts $report [format "area_growth        %10.2f" $growth]
puts $report [format "macro_area_um2     %10.1f" $macro_area]
puts $report [format "utilization        %10.2f" $utilization]
puts $report [format "die_width_um       %10.3f" $die_width]
puts $report [format "die_height_um      %10.3f" $die_height]
close $report
puts "Outline $::env(DIE_AREA) from [format %.1f $cell_area] um2 of cells"
