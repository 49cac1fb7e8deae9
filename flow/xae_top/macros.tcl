# ----------------------------------------------------------------------------
# macros.tcl  Partitions in two rows, parameter memory in the west strip
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_lx [ord::dbu_to_microns [$core xMin]]
set core_ly [ord::dbu_to_microns [$core yMin]]
set core_uy [ord::dbu_to_microns [$core yMax]]

set partitions {}
set memories {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  if {[$master getName] == "xae_slice"} {
    lappend partitions $inst
  } else {
    lappend memories $inst
  }
}
if {[llength $partitions] != 8 || [llength $memories] != 1} {
  utl::error FLW 1020 "Expected 8 partitions and 1 memory, found [llength $partitions] and [llength $memories]"
}

# Partitions by slice_id, which the RTL ties: 0 to 3 north, 4 to 7 south
proc slice_id {inst} {
  set id 0
  for {set bit 0} {$bit < 3} {incr bit} {
    set net [[$inst findITerm "slice_id\[$bit\]"] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match TIEHI* [[[$iterm getInst] getMaster] getName]]} {
        incr id [expr {1 << $bit}]
      }
    }
  }
  return $id
}

set master [[lindex $partitions 0] getMaster]
set width  [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]
set channel $::env(XAE_CHANNEL)
set band $::env(XAE_EDGE_BAND)

# Rows on the reserved period, so both R0 and MX copies keep the top's M6
# tracks, reserved ones included. The partition height is 0.032 over a whole
# number of periods, which makes its pattern symmetric under MX.
set period 0.32
set south_y [expr {ceil(($core_ly + $band) / $period) * $period}]
set north_y [expr {ceil(($south_y + $height + $channel) / $period) * $period}]
if {$north_y - $south_y - $height > 12.0} {
  utl::error FLW 1021 "Central channel over 12 um"
}

# Columns on a grid common to sites (0.054) and M5 tracks (0.048)
set grid 0.432
source $::env(XAE_FLOW)/xae_top/strips.tcl
set first_x [expr {ceil(($core_lx + $::xae_west_strip) / $grid) * $grid}]
set pitch [expr {ceil(($width + $channel) / $grid) * $grid}]
if {$pitch - $width > 12.0} {
  utl::error FLW 1022 "Channel between partitions over 12 um"
}

foreach inst $partitions {
  set id [slice_id $inst]
  set column [expr {$id % 4}]
  set x [expr {$first_x + $column * $pitch}]
  if {$id < 4} {
    place_macro -macro_name [$inst getName] -location [list $x $north_y] -orientation R0
  } else {
    place_macro -macro_name [$inst getName] -location [list $x $south_y] -orientation MX
  }
}

# Parameter memory against the core's west edge at mid height, pins facing east
set memory [lindex $memories 0]
set memory_height [ord::dbu_to_microns [[$memory getMaster] getHeight]]
set memory_y [expr {round(($core_ly + $core_uy - $memory_height) / 2 / 2.16) * 2.16}]
place_macro -macro_name [$memory getName] -location [list $core_lx $memory_y] -orientation MY

# Room for hold buffers along its pins, kept free of global placement only
set box [$memory getBBox]
create_blockage -region [list [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMin]] \
  [expr {[ord::dbu_to_microns [$box xMax]] + 2.16}] [ord::dbu_to_microns [$box yMax]]] -soft
