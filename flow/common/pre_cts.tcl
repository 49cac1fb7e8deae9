# ----------------------------------------------------------------------------
# pre_cts.tcl  Padding, trunk estimate and memory clocks off the tree
# ----------------------------------------------------------------------------

source $::env(XAE_FLOW)/common/padding.tcl

# Trunk wires are estimated on their own layer, not the platform's average
set_wire_rc -clock -layer [lindex $::env(XAE_CLOCK_TRUNK_LAYERS) 0]

# The tree builder would give the memories a macro tree of their own, clocked
# far from the flops. Their clock pins are taken off here and hung on the
# nearest register leaf after the tree is built.
set ::xae_memory_clocks {}
set hardened [expr {[info exists ::env(XAE_HARDENED)] ? $::env(XAE_HARDENED) : ""}]
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] in $hardened} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    if {[get_property $pin is_register_clock] && [$iterm getNet] != "NULL"} {
      lappend ::xae_memory_clocks $iterm
      $iterm disconnect
    }
  }
}
puts "Clock: [llength $::xae_memory_clocks] memory clock pins held off the tree builder"
