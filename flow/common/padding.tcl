# ----------------------------------------------------------------------------
# padding.tcl  One site each side of flops, gates and wide cells
# ----------------------------------------------------------------------------

# Padding lives in the placer of one session only, so every stage that
# places or legalizes cells sources this file first.
set padded {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock] || ![string match CORE* [$master getType]]} {
      continue
    }
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {[$master isSequential] || $signal_pins >= 5} {
      lappend padded [$master getName]
    }
  }
}
if {[llength $padded] == 0} {
  utl::error FLW 950 "No cell found to pad"
}
set_placement_padding -masters $padded -left 1 -right 1
puts "Padding: [llength $padded] cell types get one site each side"
