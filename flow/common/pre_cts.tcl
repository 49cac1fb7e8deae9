# ----------------------------------------------------------------------------
# pre_cts.tcl  Padding, trunk estimate and memory clocks off the tree
# ----------------------------------------------------------------------------

source $::env(XAE_FLOW)/common/padding.tcl

# Trunk wires are estimated on their own layer, not the platform's average
set_wire_rc -clock -layer [lindex $::env(XAE_CLOCK_TRUNK_LAYERS) 0]

# The tree builder would give the memories a macro tree of their own, clocked
# far from the flops. Their clock pins are taken off here and hung on the
# nearest register leaf of their own clock net after the tree is built.
set ::xae_memory_clocks {}
set ::xae_memory_nets {}
set hardened [expr {[info exists ::env(XAE_HARDENED)] ? $::env(XAE_HARDENED) : ""}]
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] in $hardened} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    if {[get_property $pin is_register_clock] && [$iterm getNet] != "NULL"} {
      lappend ::xae_memory_clocks $iterm
      lappend ::xae_memory_nets [[$iterm getNet] getName]
      $iterm disconnect
    }
  }
}
puts "Clock: [llength $::xae_memory_clocks] memory clock pins held off the tree builder"

# With a trunk of the project's own (XAE_TRUNK_CLOCK), the hardened blocks'
# clock pins are taken off too; clock_trunk.tcl drives them after the tree.
set ::xae_block_clocks {}
if {[info exists ::env(XAE_TRUNK_CLOCK)] && $::env(XAE_TRUNK_CLOCK) != ""} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $hardened} {
      continue
    }
    set iterm [$inst findITerm $::env(XAE_TRUNK_CLOCK)]
    if {$iterm != "NULL" && [$iterm getNet] != "NULL"} {
      lappend ::xae_block_clocks $iterm
      $iterm disconnect
    }
  }
  puts "Clock: [llength $::xae_block_clocks] partition clock pins held off the tree builder"
}

# The top's own trunk to the partitions and strips, ahead of the tree
if {[info exists ::env(XAE_TRUNK_CLOCK)] && $::env(XAE_TRUNK_CLOCK) != ""} {
  source $::env(XAE_FLOW)/xae_top/clock_trunk.tcl
}
