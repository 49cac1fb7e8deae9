# ----------------------------------------------------------------------------
# reset_registers.tcl  Reset pipeline held in the central channel
# ----------------------------------------------------------------------------

# The core reset pipeline drives every top register from its first stage
# and the partitions from its last. Left free, the placer put it in the west
# strip, and the first stage reached the row merge's clock gates in the
# east strip 17.4 ps late at sign-off (run clean-a594483) and 36.7 ps late
# at global routing (run top-regions-grt). Its registers are placed side by
# side at the middle of the central channel, half the block's width from
# either strip, and held there through global placement.
set block [ord::get_db_block]
set core  [$block getCoreArea]
set site  [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]

set registers {}
foreach inst [$block getInsts] {
  if {[string match $::env(XAE_RESET_REGISTERS) [$inst getName]] && [[$inst getMaster] isSequential]} {
    lappend registers $inst
  }
}
if {[llength $registers] == 0} {
  utl::error FLW 1050 "Reset registers: none match $::env(XAE_RESET_REGISTERS)"
}

# Central channel: between the highest partition top of the south row and
# the lowest partition bottom of the north row
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set low [$core yMin]
set high [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "xae_slice"} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMax] <= $middle} {
    set low [expr {max($low, [$box yMax])}]
  } elseif {[$box yMin] >= $middle} {
    set high [expr {min($high, [$box yMin])}]
  }
}

# The row nearest the channel's middle line that crosses the die's middle
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set channel_y [expr {($low + $high) / 2}]
set best ""
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $low || [$box yMax] > $high || [$box xMin] > $centre_x || [$box xMax] < $centre_x} {
    continue
  }
  set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $channel_y)}]
  if {$best eq "" || $distance < $best_distance} {
    set best $row
    set best_distance $distance
  }
}
if {$best eq ""} {
  utl::error FLW 1051 "Reset registers: no row in the central channel between [ord::dbu_to_microns $low] and [ord::dbu_to_microns $high] um"
}

# Side by side from the middle, each with its padding site on both sides
set box [$best getBBox]
set width 0
foreach inst $registers {
  incr width [expr {[[$inst getMaster] getWidth] + 2 * $site_width}]
}
set x [expr {[$box xMin] + (($centre_x - $width / 2 - [$box xMin]) / $site_width) * $site_width + $site_width}]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $registers] {
  $inst setOrient [$best getOrient]
  $inst setLocation $x [$box yMin]
  $inst setPlacementStatus FIRM
  odb::dbBoolProperty_create $inst xae_held 1
  set x [expr {$x + [[$inst getMaster] getWidth] + 2 * $site_width}]
}
puts [format "Reset registers: %d registers at %.2f um in the central channel (%.2f to %.2f um)" \
  [llength $registers] [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns $low] [ord::dbu_to_microns $high]]
