# ----------------------------------------------------------------------------
# clock_guides.tcl  Clock trunk guides back onto the trunk layers
# ----------------------------------------------------------------------------

# The global router's first pass keeps the nets above the leaves on the
# clock layers, but its overflow iterations reroute in three dimensions and
# leave some of their segments on lower layers. Each such guide is moved here
# to the clock layer of its own direction, with a via stack at both ends, so
# that detailed routing keeps the trunk on its layers.
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set min_level [$block getMinLayerForClock]
set max_level [$block getMaxLayerForClock]
if {$min_level <= 0 || $max_level < $min_level} {
  utl::error FLW 1030 "Clock guides: no clock layer range in the database"
}

# Clock layers by direction. Hooks run inside a procedure of the flow, so
# the table that add_guide reads is global.
set ::xae_routing_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    dict set ::xae_routing_layers [$layer getRoutingLevel] $layer
  }
}
set trunk_layer {}
for {set level $max_level} {$level >= $min_level} {incr level -1} {
  set layer [dict get $::xae_routing_layers $level]
  dict set trunk_layer [$layer getDirection] $level
}
foreach direction {HORIZONTAL VERTICAL} {
  if {![dict exists $trunk_layer $direction]} {
    utl::error FLW 1031 "Clock guides: no [string tolower $direction] layer between levels $min_level and $max_level"
  }
}

# Nets above the leaves: clock nets with no register or memory clock pin
# among their loads. Partition clock pins are loads of the trunk.
set hardened [expr {[info exists ::env(XAE_HARDENED)] ? $::env(XAE_HARDENED) : ""}]
proc clock_leaf {net hardened} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] in $hardened} {
      continue
    }
    set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
    if {$pin ne "" && [get_property $pin is_register_clock]} {
      return 1
    }
  }
  return 0
}

proc add_guide {net level box} {
  set layer [dict get $::xae_routing_layers $level]
  set above [expr {[dict exists $::xae_routing_layers [expr {$level + 1}]] ? $level + 1 : $level}]
  odb::dbGuide_create $net $layer [dict get $::xae_routing_layers $above] $box 0
}

set moved_nets 0
set moved_guides 0
set moved_length 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [clock_leaf $net $hardened]} {
    continue
  }
  set moved 0
  foreach guide [$net getGuides] {
    set level [[$guide getLayer] getRoutingLevel]
    set box [$guide getBox]
    set dx [$box dx]
    set dy [$box dy]
    if {$level >= $min_level || $dx == $dy} {
      continue
    }

    # Segment over two or more cells of the routing grid
    if {$dx > $dy} {
      set target [dict get $trunk_layer HORIZONTAL]
      set cell $dy
      set ends [list [list [$box xMin] [$box yMin] [expr {[$box xMin] + $cell}] [$box yMax]] \
                     [list [expr {[$box xMax] - $cell}] [$box yMin] [$box xMax] [$box yMax]]]
    } else {
      set target [dict get $trunk_layer VERTICAL]
      set cell $dx
      set ends [list [list [$box xMin] [$box yMin] [$box xMax] [expr {[$box yMin] + $cell}]] \
                     [list [$box xMin] [expr {[$box yMax] - $cell}] [$box xMax] [$box yMax]]]
    }
    set segment [odb::new_Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbGuide_destroy $guide
    add_guide $net $target $segment
    foreach end $ends {
      for {set stack $level} {$stack <= $target} {incr stack} {
        add_guide $net $stack [odb::new_Rect {*}$end]
      }
    }
    incr moved
    incr moved_guides
    set moved_length [expr {$moved_length + max($dx, $dy)}]
  }
  if {$moved > 0} {
    incr moved_nets
  }
}
puts [format "Clock guides: %d guides of %d trunk nets moved onto the clock layers, %.1f um" \
  $moved_guides $moved_nets [expr {double($moved_length) / [$block getDefUnits]}]]

# Trunk wired ahead of the other nets, where the level asks for it
if {[info exists ::env(XAE_TRUNK_WIRES)] && $::env(XAE_TRUNK_WIRES)} {
  set ::xae_trunk_guided 1
  source $::env(XAE_FLOW)/common/trunk_route.tcl
}
