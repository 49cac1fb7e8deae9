# ----------------------------------------------------------------------------
# strips.tcl  West and east strip widths from their units' cell area
# ----------------------------------------------------------------------------

source $::env(XAE_FLOW)/common/unit_area.tcl

# Strip width: its cells at the planned utilization over the rows' height,
# plus the widest memory that stands in it, never below the plan's minimum
proc strip_width {units minimum memory_width} {
  set master [[ord::get_db] findMaster xae_slice]
  set height [expr {2 * [ord::dbu_to_microns [$master getHeight]] + $::env(XAE_CHANNEL)}]
  set need [expr {[unit_area $units] * $::env(XAE_AREA_GROWTH) / $::env(XAE_UTILIZATION) / $height + $memory_width}]
  return [expr {ceil(max($need, $minimum) / 0.432) * 0.432}]
}

set memory_width 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] != "xae_slice"} {
    set memory_width [expr {max($memory_width, [ord::dbu_to_microns [$master getWidth]] + 2.16)}]
  }
}
set ::xae_west_strip [strip_width $::env(XAE_WEST_UNITS) $::env(XAE_WEST_STRIP) $memory_width]
set ::xae_east_strip [strip_width $::env(XAE_EAST_UNITS) $::env(XAE_EAST_STRIP) 0.0]
