# ----------------------------------------------------------------------------
# pins.tcl  Partition pins by interface and edge
# ----------------------------------------------------------------------------

source $::env(XAE_FLOW)/common/edge_pin.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]

# Free M6 tracks, reserved ones excluded by the track grid
set m6 [$tech findLayer M6]
set m6_tracks {}
foreach y [lsort -integer -unique [[$block findTrackGrid $m6] getGridY]] {
  set y [ord::dbu_to_microns $y]
  if {$y > 2.0 && $y < $die_height - 2.0} {
    lappend m6_tracks $y
  }
}

# Every second free track takes a pin, the rest stay for routing
set ::pin_slots {}
foreach {y gap} $m6_tracks {
  lappend ::pin_slots $y
}

proc port_bits {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

proc take_slot {target} {
  set slots $::pin_slots
  set best 0
  for {set i 1} {$i < [llength $slots]} {incr i} {
    if {abs([lindex $slots $i] - $target) < abs([lindex $slots $best] - $target)} {
      set best $i
    }
  }
  set y [lindex $slots $best]
  set ::pin_slots [lreplace $slots $best $best]
  return $y
}

proc place_pair {west east y} {
  if {$west != ""} {
    edge_pin $west M6 west $y
    pin_keepout M6 west $y 0.040
  }
  if {$east != ""} {
    edge_pin $east M6 east $y
    pin_keepout M6 east $y 0.040
  }
}

# Scan pins at the middle of their chains' bands
for {set chain 0} {$chain < 8} {incr chain} {
  set y [take_slot [expr {$die_height * ($chain + 0.5) / 8}]]
  place_pair "scan_in\[$chain\]" "scan_out\[$chain\]" $y
}

# Credit and row handshake beside the row chain
place_pair credit_out credit_in [take_slot [expr {$die_height * 0.52}]]
place_pair row_in_ready row_out_ready [take_slot [expr {$die_height * 0.48}]]

# Broadcast in the north half, rows in the south half, in and out at equal heights
set half [expr {$die_height / 2}]
set north {}
set south {}
foreach y $::pin_slots {
  if {$y > $half} { lappend north $y } else { lappend south $y }
}

set bcast_fields {valid kind* index* last data*}
set bcast_west {}
set bcast_east {}
foreach field $bcast_fields {
  lappend bcast_west {*}[port_bits "bcast_in_$field"]
  lappend bcast_east {*}[port_bits "bcast_out_$field"]
}
set step [expr {double([llength $north]) / [llength $bcast_west]}]
for {set i 0} {$i < [llength $bcast_west]} {incr i} {
  place_pair [lindex $bcast_west $i] [lindex $bcast_east $i] [lindex $north [expr {int($i * $step)}]]
}

set row_fields {valid half index* data*}
set row_west {}
set row_east {}
foreach field $row_fields {
  lappend row_west {*}[port_bits "row_in_$field"]
  lappend row_east {*}[port_bits "row_out_$field"]
}
set step [expr {double([llength $south]) / [llength $row_west]}]
for {set i 0} {$i < [llength $row_west]} {incr i} {
  place_pair [lindex $row_west $i] [lindex $row_east $i] [lindex $south [expr {int($i * $step)}]]
}

# Clock, reset and test on the south edge, on M5, around the middle
set m5 [$tech findLayer M5]
set m5_tracks [lsort -integer -unique [[$block findTrackGrid $m5] getGridX]]
set centre [expr {$die_width / 2}]
set south_pins [list clk rst_n test_mode scan_en {*}[port_bits "slice_id*"]]
set offset 0
foreach name $south_pins {
  set target [expr {$centre + $offset}]
  set x [ord::dbu_to_microns [lindex $m5_tracks [expr {int(($target - 0.012) / 0.048)}]]]
  edge_pin $name M5 south $x
  set offset [expr {$offset > 0 ? -$offset : -$offset + 0.96}]
}

# Every port must have a place
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] == "NONE"} {
    utl::error FLW 901 "Port [$bterm getName] has no pin position"
  }
}
