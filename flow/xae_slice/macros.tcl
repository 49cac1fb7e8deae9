# ----------------------------------------------------------------------------
# macros.tcl  Memory columns of the partition
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_lx [ord::dbu_to_microns [$core xMin]]
set core_ly [ord::dbu_to_microns [$core yMin]]
set core_ux [ord::dbu_to_microns [$core xMax]]
set core_uy [ord::dbu_to_microns [$core yMax]]

proc find_memory {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "$name/*" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 910 "Expected one memory under $name, found [llength $found]"
  }
  return [lindex $found 0]
}

# Origins on a grid of whole rows (0.27) and M4 tracks (0.048), so memory pins sit on M4 tracks
proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

set row_grid 2.16
set site_grid 0.054

set key    [find_memory u_key_mem]
set query  [find_memory u_query_mem]
set value  [find_memory u_value_mem]
set state0 [find_memory u_state_mem0]
set state1 [find_memory u_state_mem1]
set state2 [find_memory u_state_mem2]
set maxsum [find_memory u_maxsum_mem]

set width  [ord::dbu_to_microns [[$key getMaster] getWidth]]
set height [ord::dbu_to_microns [[$key getMaster] getHeight]]

# Two memories a column, the pair centred in height. The gap between them is
# a horizontal channel: over a memory only M6 runs east-west, and the score
# and accumulator bands trade data across the centre column.
set gap [expr {6 * $row_grid}]
set column_height [expr {2 * $height + $gap}]
set lower_y [snap [expr {$core_ly + ($core_uy - $core_ly - $column_height) / 2}] $row_grid]
set upper_y [expr {$lower_y + $height + $gap}]

# Score band between west and centre columns, accumulator band between
# centre and east, each as wide as its units' share of the cell area
source $::env(XAE_FLOW)/common/unit_area.tcl
set score_area [unit_area $::env(XAE_SCORE_UNITS)]
set accum_area [unit_area $::env(XAE_ACCUM_UNITS)]
if {$score_area <= 0 || $accum_area <= 0} {
  utl::error FLW 911 "No cells under the band units: score $score_area, accumulator $accum_area um2"
}
set free_width [expr {$core_ux - $core_lx - 3 * $width}]
set score_band [expr {$free_width * $score_area / ($score_area + $accum_area)}]
utl::info FLW 912 [format "Score band %.2f um (%.0f um2), accumulator band %.2f um (%.0f um2)" \
  $score_band $score_area [expr {$free_width - $score_band}] $accum_area]
set west_x   $core_lx
set centre_x [snap [expr {$core_lx + $width + $score_band}] $site_grid]
set east_x   [snap [expr {$core_ux - $width}] $site_grid]
if {$east_x + $width > $core_ux} {
  set east_x [expr {$east_x - $site_grid}]
}

# West and centre columns face east, the east column faces west
place_macro -macro_name [$key getName]    -location [list $west_x $upper_y]   -orientation MY
place_macro -macro_name [$query getName]  -location [list $west_x $lower_y]   -orientation MY
place_macro -macro_name [$value getName]  -location [list $centre_x $upper_y] -orientation MY
place_macro -macro_name [$state0 getName] -location [list $centre_x $lower_y] -orientation MY
place_macro -macro_name [$state1 getName] -location [list $east_x $upper_y]   -orientation R0
place_macro -macro_name [$state2 getName] -location [list $east_x $lower_y]   -orientation R0

# Maximum and sum memory in the accumulator band against the core's north
# edge, above the columns, where it stands in no channel
set small_width  [ord::dbu_to_microns [[$maxsum getMaster] getWidth]]
set small_height [ord::dbu_to_microns [[$maxsum getMaster] getHeight]]
set band_lx [expr {$centre_x + $width}]
set small_x [snap [expr {($band_lx + $east_x - $small_width) / 2}] $site_grid]
set small_y [expr {floor(($core_uy - $small_height) / $row_grid) * $row_grid}]
place_macro -macro_name [$maxsum getName] -location [list $small_x $small_y] -orientation R0

# The channels between the two memories of each column stay free of logic
# at global placement, so their tracks serve the routes across the column
foreach column_x [list $west_x $centre_x $east_x] {
  create_blockage -region [list $column_x [expr {$lower_y + $height}] [expr {$column_x + $width}] $upper_y] -soft
}

# Room for hold buffers along every pin edge. A soft blockage keeps global
# placement out of the strip and leaves it to legalization and repair.
set strip 2.16
foreach inst [list $key $query $value $state0 $state1 $state2 $maxsum] {
  set box [$inst getBBox]
  set lx [ord::dbu_to_microns [$box xMin]]
  set ly [ord::dbu_to_microns [$box yMin]]
  set ux [ord::dbu_to_microns [$box xMax]]
  set uy [ord::dbu_to_microns [$box yMax]]
  if {[$inst getOrient] == "MY"} {
    create_blockage -region [list $ux $ly [expr {$ux + $strip}] $uy] -soft
  } else {
    create_blockage -region [list [expr {$lx - $strip}] $ly $lx $uy] -soft
  }
}
