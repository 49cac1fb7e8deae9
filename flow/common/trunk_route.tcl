# ----------------------------------------------------------------------------
# trunk_route.tcl  Clock trunk routed alone ahead of global routing
# ----------------------------------------------------------------------------

# The global router gives the nets above the leaves the clock layers, but
# its overflow iterations reroute them in three dimensions on any layer.
# The trunk is therefore routed first, alone, and detailed-routed, so that
# the stage's global route takes its wires as they stand and routes only
# the other nets around them. Note that the router keeps no route of a
# wired net, so the estimate after global routing leaves the trunk's nets
# without parasitics.
set block [ord::get_db_block]
set hardened [expr {[info exists ::env(XAE_HARDENED)] ? $::env(XAE_HARDENED) : ""}]

# Nets above the leaves: clock nets with no register or memory clock pin
# among their loads. Partition clock pins are loads of the trunk.
set trunk {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
    continue
  }
  set leaf 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [[$inst getMaster] getName] in $hardened} {
      continue
    }
    set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
    if {$pin ne "" && [get_property $pin is_register_clock]} {
      set leaf 1
      break
    }
  }
  if {!$leaf} {
    lappend trunk $net
  }
}
if {[llength $trunk] == 0} {
  utl::error FLW 1040 "Trunk route: no clock net above the leaves"
}

# Other nets held off as special nets, which neither router touches
set held {}
foreach net [$block getNets] {
  if {![$net isSpecial] && $net ni $trunk} {
    $net setSpecial
    lappend held $net
  }
}

# Global route on the clock layers alone. Left the full signal range, the
# router put 15 um of one trunk net on M4 even with no other net present.
set clock_layers $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set signal_layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $clock_layers -clock $clock_layers
global_route -congestion_iterations 30

# The detailed router reaches M1 pins only through the layers below, so it
# gets the full range back. Left free there, it joined nearby sinks on M2
# to M4 instead of stacking up to the trunk. The layers below the clock
# layers are therefore obstructed outside a window around each trunk pin, as
# wide as the pin reach of the manufacturability count (0.54 um).
set_routing_layers -signal $signal_layers -clock $clock_layers
set reach [ord::microns_to_dbu 0.54]
set die [$block getDieArea]
set windows {}
foreach net $trunk {
  set boxes {}
  foreach iterm [$net getITerms] {
    lappend boxes [$iterm getBBox]
  }
  foreach bterm [$net getBTerms] {
    lappend boxes [$bterm getBBox]
  }
  foreach box $boxes {
    lappend windows [list [expr {max([$box xMin] - $reach, [$die xMin])}] [expr {max([$box yMin] - $reach, [$die yMin])}] \
                          [expr {min([$box xMax] + $reach, [$die xMax])}] [expr {min([$box yMax] + $reach, [$die yMax])}]]
  }
}

# Bands between window edges, each obstructed outside its windows
set edges [list [$die yMin] [$die yMax]]
foreach window $windows {
  lappend edges [lindex $window 1] [lindex $window 3]
}
set edges [lsort -integer -unique $edges]
set bands {}
foreach low [lrange $edges 0 end-1] high [lrange $edges 1 end] {
  set open {}
  foreach window $windows {
    lassign $window x0 y0 x1 y1
    if {$y0 < $high && $y1 > $low} {
      lappend open [list $x0 $x1]
    }
  }
  set x [$die xMin]
  foreach span [lsort -integer -index 0 $open] {
    lassign $span x0 x1
    if {$x0 > $x} {
      lappend bands [list $x $low $x0 $high]
    }
    set x [expr {max($x, $x1)}]
  }
  if {$x < [$die xMax]} {
    lappend bands [list $x $low [$die xMax] $high]
  }
}
set tech [ord::get_db_tech]
set lowest [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
set trunk_lowest [[$tech findLayer $::env(MIN_CLK_ROUTING_LAYER)] getRoutingLevel]
set obstructions {}
foreach layer [$tech getLayers] {
  set level [$layer getRoutingLevel]
  if {[$layer getType] ne "ROUTING" || $level < $lowest || $level >= $trunk_lowest} {
    continue
  }
  foreach band $bands {
    lappend obstructions [odb::dbObstruction_create $block $layer {*}$band]
  }
}
puts "Trunk route: [llength $windows] pin windows, [llength $obstructions] obstructions below $::env(MIN_CLK_ROUTING_LAYER)"

detailed_route -output_drc $::env(REPORTS_DIR)/trunk_route_drc.rpt -verbose 1

foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}

foreach net $held {
  $net clearSpecial
}

# Cells on the trunk keep their place through the legalization after each
# repair, because a moved pin would leave its routed net open
set cells 0
foreach net $trunk {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
      incr cells
    }
  }
}
puts "Trunk route: [llength $trunk] nets routed alone on $clock_layers, $cells cells held in place"
