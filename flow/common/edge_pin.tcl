# ----------------------------------------------------------------------------
# edge_pin.tcl  Pin shape on a die edge, centred on a given track
# ----------------------------------------------------------------------------

# place_pin snaps to the first pattern of a layer's track grid, and the
# reserved-track grid has four, so pins are drawn directly in the database.
set ::edge_pin_depth 0.192

proc edge_pin {name layer_name edge position} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set bterm [$block findBTerm $name]
  if {$bterm == "NULL"} {
    utl::error FLW 1050 "No port $name"
  }
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set half [expr {[$layer getWidth] / 2}]
  set depth [ord::microns_to_dbu $::edge_pin_depth]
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

# Obstructions on the two tracks beside a side pin, from the edge to the
# pin's depth and a spacing beyond it. The level above ends its wire
# anywhere inside the pin, and a wire of this level that ends on a
# neighbouring track closer than the deck's tip-to-tip spacing for adjacent
# tracks (M6.S.3, 0.040 um) breaks it. The router's LEF does not carry that
# rule, so neither level's router sees the pair.
proc pin_keepout {layer_name edge position spacing} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set half [expr {[$layer getWidth] / 2}]
  set reach [ord::microns_to_dbu [expr {$::edge_pin_depth + $spacing}]]
  switch $edge {
    west { set x1 [$die xMin]; set x2 [expr {[$die xMin] + $reach}] }
    east { set x1 [expr {[$die xMax] - $reach}]; set x2 [$die xMax] }
  }
  foreach side {-1 1} {
    set c [expr {[ord::microns_to_dbu $position] + $side * [$layer getPitch]}]
    odb::dbObstruction_create $block $layer $x1 [expr {$c - $half}] $x2 [expr {$c + $half}]
  }
}
