# ----------------------------------------------------------------------------
# trunk_route.tcl  Clock trunk routed alone ahead of the other nets
# ----------------------------------------------------------------------------

# The global router gives the nets above the leaves the clock layers, but
# its overflow iterations reroute them in three dimensions on any layer.
# The trunk is therefore routed first, alone, and detailed-routed. Ahead of
# global routing (XAE_TRUNK_ROUTE) the stage's global route takes its wires
# as they stand and routes only the other nets around them. Note that the
# router keeps no route of a wired net, so the estimate after global routing
# leaves the trunk's nets without parasitics. After global routing
# (XAE_TRUNK_WIRES) the trunk keeps the global route's guides and timing,
# and the detailed route of the other nets takes its wires as they stand.
# Note that the detailed router reads the database once in a session, so
# that route must run in a session of its own: in the same one it still
# took the held nets for special nets.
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

# After global routing, the held nets' guides are set aside for the
# trunk's route, because the detailed router stops on a guide of a net that
# it does not route (DRT-0218). They are put back in their own order.
set guided [info exists ::xae_trunk_guided]
set aside {}
if {$guided} {
  foreach net $held {
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend aside [list $net [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
      odb::dbGuide_destroy $guide
    }
  }
}

# Global route on the clock layers alone, unless the guide hook has set
# the trunk's guides already. Left the full signal range, the router put
# 15 um of one trunk net on M4 even with no other net present.
set clock_layers $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set signal_layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
if {!$guided} {
  set_routing_layers -signal $clock_layers -clock $clock_layers
  global_route -congestion_iterations 30
}

# The detailed router reaches M1 pins only through the layers below, so it
# gets the full range back. Left free there, it joined nearby sinks on M2
# to M4 instead of stacking up to the trunk. The layers below the clock
# layers are therefore obstructed outside a window around each trunk pin, as
# wide as the pin reach of the manufacturability count (0.54 um).
if {!$guided} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
}
set reach [ord::microns_to_dbu 0.54]
set die [$block getDieArea]

# Two trunk pins whose windows overlap, but which a wire on the lower
# layers can't join within the reach of either, get windows cut back on
# their facing sides. This holds for pins of different nets too, because a
# net can run through another's window. A strip of 0.3 um stays obstructed
# between them, because cuts 0.1 um wide left the router spacing and
# end-of-line violations it could not clear (run trunk-cut).
set pins {}
foreach net $trunk {
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set windows [lmap pin $pins {
  lassign $pin x0 y0 x1 y1
  list [expr {$x0 - $reach}] [expr {$y0 - $reach}] [expr {$x1 + $reach}] [expr {$y1 + $reach}]
}]

set strip [ord::microns_to_dbu 0.3]
set least [ord::microns_to_dbu 0.07]
proc within {inner outer reach} {
  lassign $inner x0 y0 x1 y1
  lassign $outer u0 v0 u1 v1
  expr {$x0 >= $u0 - $reach && $y0 >= $v0 - $reach && $x1 <= $u1 + $reach && $y1 <= $v1 + $reach}
}
set order [lsort -integer -indices [lmap pin $pins {lindex $pin 0}]]
set parted 0
for {set k 0} {$k < [llength $order]} {incr k} {
  set i [lindex $order $k]
  lassign [lindex $pins $i] ax0 ay0 ax1 ay1
  for {set l [expr {$k + 1}]} {$l < [llength $order]} {incr l} {
    set j [lindex $order $l]
    lassign [lindex $pins $j] bx0 by0 bx1 by1
    if {$bx0 - $ax1 >= 2 * $reach} {
      break
    }
    set dx [expr {max(0, $bx0 - $ax1, $ax0 - $bx1)}]
    set dy [expr {max(0, $by0 - $ay1, $ay0 - $by1)}]
    if {$dy >= 2 * $reach} {
      continue
    }
    set joint [list [expr {min($ax0, $bx0)}] [expr {min($ay0, $by0)}] [expr {max($ax1, $bx1)}] [expr {max($ay1, $by1)}]]
    if {[within $joint [lindex $pins $i] $reach] || [within $joint [lindex $pins $j] $reach]} {
      continue
    }
    set side [expr {max($least, (max($dx, $dy) - $strip) / 2)}]
    lassign [lindex $windows $i] ux0 uy0 ux1 uy1
    lassign [lindex $windows $j] vx0 vy0 vx1 vy1
    if {$dx >= $dy} {
      set ux1 [expr {min($ux1, $ax1 + $side)}]
      set vx0 [expr {max($vx0, $bx0 - $side)}]
    } elseif {$ay1 <= $by0} {
      set uy1 [expr {min($uy1, $ay1 + $side)}]
      set vy0 [expr {max($vy0, $by0 - $side)}]
    } else {
      set vy1 [expr {min($vy1, $by1 + $side)}]
      set uy0 [expr {max($uy0, $ay0 - $side)}]
    }
    lset windows $i [list $ux0 $uy0 $ux1 $uy1]
    lset windows $j [list $vx0 $vy0 $vx1 $vy1]
    incr parted
  }
}
set windows [lmap window $windows {
  lassign $window x0 y0 x1 y1
  list [expr {max($x0, [$die xMin])}] [expr {max($y0, [$die yMin])}] \
       [expr {min($x1, [$die xMax])}] [expr {min($y1, [$die yMax])}]
}]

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
puts "Trunk route: [llength $windows] pin windows, $parted pairs parted, [llength $obstructions] obstructions below $::env(MIN_CLK_ROUTING_LAYER)"

# Pin access is cleared before and after the trunk's route, so that each
# detailed route computes its own, as on the tree-stage database. With the
# global route stage's access points in place, the router stopped with a
# segmentation fault while it wrote its own back (updateDbAccessPoints).
proc clear_access_points {block} {
  set indices {}
  foreach inst [$block getInsts] {
    lappend indices [$inst getPinAccessIdx]
    $inst setPinAccessIdx -1
    foreach iterm [$inst getITerms] {
      $iterm clearPrefAccessPoints
    }
  }
  foreach index [lsort -unique -integer $indices] {
    foreach lib [[$block getDataBase] getLibs] {
      foreach master [$lib getMasters] {
        foreach mterm [$master getMTerms] {
          foreach mpin [$mterm getMPins] {
            $mpin clearPinAccess $index
          }
        }
      }
    }
  }
}
if {$guided} {
  clear_access_points $block
}

# The last few violations stay in small windows (two on M4 from the third
# iteration to the 46th in run sinks-all), and the stage's own detailed
# route clears them once the obstructions are gone
detailed_route -output_drc $::env(REPORTS_DIR)/trunk_route_drc.rpt -droute_end_iter 8 -verbose 1

foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}
if {$guided} {
  clear_access_points $block
}

foreach net $held {
  $net clearSpecial
}
foreach entry [lreverse $aside] {
  lassign $entry net layer via x0 y0 x1 y1 congested jumper term
  set guide [odb::dbGuide_create $net $layer $via [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
  $guide setIsJumper $jumper
  $guide setIsConnectedToTerm $term
}

# Cells on the trunk keep their place through the legalization after each
# repair, because a moved pin would leave its routed net open
set cells 0
if {!$guided} {
  foreach net $trunk {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus FIRM
        incr cells
      }
    }
  }
}
puts "Trunk route: [llength $trunk] nets routed alone on $clock_layers, $cells cells held in place"
