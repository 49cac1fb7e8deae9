# ----------------------------------------------------------------------------
# outline.tcl  Top outline from the partition size, strips and channels
# ----------------------------------------------------------------------------

set master [[ord::get_db] findMaster xae_slice]
if {$master == "NULL"} {
  utl::error FLW 1010 "No xae_slice abstract loaded"
}
set slice_width  [ord::dbu_to_microns [$master getWidth]]
set slice_height [ord::dbu_to_microns [$master getHeight]]

set margin  $::env(XAE_CORE_MARGIN)
set band    $::env(XAE_EDGE_BAND)
set channel $::env(XAE_CHANNEL)
source $::env(XAE_FLOW)/xae_top/strips.tcl
set west    $::xae_west_strip
set east    $::xae_east_strip

# Widths and heights rounded up to the reserved period (0.32) and the sites
set grid 8.64
set die_width [expr {ceil((2 * $margin + $west + 4 * $slice_width + 3 * $channel + $east) / $grid) * $grid}]
set die_height [expr {ceil((2 * $margin + 2 * $band + 2 * $slice_height + $channel) / 0.32) * 0.32}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$die_width - $margin}] [expr {$die_height - $margin}]]

set report [open $::env(REPORTS_DIR)/outline.txt w]
puts $report [format "partition_um       %7.3f x %7.3f" $slice_width $slice_height]
puts $report [format "die_um             %7.3f x %7.3f" $die_width $die_height]
puts $report [format "west_strip_um      %7.3f" $west]
puts $report [format "east_strip_um      %7.3f" $east]
puts $report [format "aspect_ratio       %7.2f" [expr {$die_width / $die_height}]]
close $report
puts "Outline $::env(DIE_AREA), aspect [format %.2f [expr {$die_width / $die_height}]]"
