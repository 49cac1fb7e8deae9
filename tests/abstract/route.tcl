# ----------------------------------------------------------------------------
# route.tcl  Two nets routed across an abstract on its reserved tracks
# ----------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
read_lef $::env(ABSTRACT)

set db [ord::get_db]
set tech [$db getTech]
set chip [odb::dbChip_create $db $tech]
set block [odb::dbBlock_create $chip crossing]
set master [$db findMaster $::env(MACRO)]
if {$master == "NULL"} {
  utl::error FLW 1100 "No macro $::env(MACRO) in $::env(ABSTRACT)"
}

# Die: the macro with 3.2 um (ten periods) on the two edges the nets cross
# to, so every way from one pin to the other runs over the macro
set layer [$tech findLayer $::env(LAYER)]
set horizontal [expr {[$layer getDirection] == "HORIZONTAL"}]
set margin [ord::microns_to_dbu 3.2]
set width [$master getWidth]
set height [$master getHeight]
if {$horizontal} {
  $block setDieArea [odb::new_Rect 0 0 [expr {$width + 2 * $margin}] $height]
  set origin [list $margin 0]
} else {
  $block setDieArea [odb::new_Rect 0 0 $width [expr {$height + 2 * $margin}]]
  set origin [list 0 $margin]
}
set inst [odb::dbInst_create $block $master u_macro]
$inst setLocation {*}$origin
$inst setPlacementStatus FIRM
source $::env(TRACKS)

# Pins on two reserved tracks near the middle, one period apart
set die [$block getDieArea]
set half [expr {[$layer getWidth] / 2}]
set depth [ord::microns_to_dbu 0.192]
set period [ord::microns_to_dbu 0.320]
set reserved [ord::microns_to_dbu 0.016]
set extent [expr {$horizontal ? $height : $width}]
set first [expr {$reserved + ($extent / 2 / $period) * $period}]
foreach name {cross0 cross1} centre [list $first [expr {$first + $period}]] {
  set net [odb::dbNet_create $block $name]
  foreach end {in out} {
    set bterm [odb::dbBTerm_create $net ${name}_$end]
    $bterm setIoType [expr {$end == "in" ? "INPUT" : "OUTPUT"}]
    set pin [odb::dbBPin_create $bterm]
    if {$horizontal} {
      set x [expr {$end == "in" ? 0 : [$die xMax] - $depth}]
      odb::dbBox_create $pin $layer $x [expr {$centre - $half}] [expr {$x + $depth}] [expr {$centre + $half}]
    } else {
      set y [expr {$end == "in" ? 0 : [$die yMax] - $depth}]
      odb::dbBox_create $pin $layer [expr {$centre - $half}] $y [expr {$centre + $half}] [expr {$y + $depth}]
    }
    $pin setPlacementStatus FIRM
  }
}

# Routing no higher than the reserved layer. The global router takes the
# macro's layers as full, so its guides overflow and the detailed router
# finds the open tracks.
set_routing_layers -signal M2-$::env(LAYER)
global_route -allow_congestion -verbose
detailed_route -output_drc $::env(WORK)/route_drc.rpt -droute_end_iter $::env(ITERATIONS) -verbose 1

set violations 0
if {[file exists $::env(WORK)/route_drc.rpt]} {
  set report [open $::env(WORK)/route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
}
# A net crosses when its routed points span the macro. The Tcl API has no
# wire shape iterator, so the points are read back from a DEF.
write_def $::env(WORK)/route.def
set file [open $::env(WORK)/route.def]
set def [read $file]
close $file
regexp {UNITS DISTANCE MICRONS (\d+)} $def -> def_units
set scale [expr {double($def_units) / [$tech getDbUnitsPerMicron]}]
set size [expr {($horizontal ? $width : $height) * $scale}]
set crossed 0
foreach name {cross0 cross1} {
  if {![regexp "\n    - $name \[^;\]*;" $def text]} {
    continue
  }
  set along {}
  foreach {- x y} [regexp -all -inline {\(\s*(-?\d+)\s+(-?\d+)} $text] {
    lappend along [expr {$horizontal ? $x : $y}]
  }
  if {[llength $along] && [tcl::mathfunc::max {*}$along] - [tcl::mathfunc::min {*}$along] >= $size} {
    incr crossed
  }
}
puts "Route: $::env(MACRO) on $::env(LAYER), $crossed of 2 nets across the macro, $violations violations"
