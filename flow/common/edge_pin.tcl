# ----------------------------------------------------------------------------
# edge_pin.tcl  Pin shape on a die edge, centred on a given track
# ----------------------------------------------------------------------------

# place_pin snaps to the first pattern of a layer's track grid, and the
# reserved-track grid has four, so pins are drawn directly in the database.
proc edge_pin {name layer_name edge position} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set bterm [$block findBTerm $name]
  if {$bterm == "NULL"} {
    utl::error FLW 1050 "No port $name"
  }
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set half [expr {[$layer getWidth] / 2}]
  set depth [ord::microns_to_dbu 0.192]
  set c [ord::microns_to_dbu $position]
  switch $edge {
    west  { set box [list [$die xMin] [expr {$c - $half}] [expr {[$die xMin] + $depth}] [expr {$c + $half}]] }
    east  { set box [list [expr {[$die xMax] - $depth}] [expr {$c - $half}] [$die xMax] [expr {$c + $half}]] }
    south { set box [list [expr {$c - $half}] [$die yMin] [expr {$c + $half}] [expr {[$die yMin] + $depth}]] }
    north { set box [list [expr {$c - $half}] [expr {[$die yMax] - $depth}] [expr {$c + $half}] [$die yMax]] }
  }
  foreach pin [$bterm getBPins] {
    odb::dbBPin_destroy $pin
  }
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin $layer {*}$box
  $pin setPlacementStatus FIRM
}
