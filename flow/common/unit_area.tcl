# ----------------------------------------------------------------------------
# unit_area.tcl  Cell area of the instances under given units
# ----------------------------------------------------------------------------

# Flops are counted as their scan twins, which replace them after floorplan
proc unit_area {units} {
  set db [ord::get_db]
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set unit [lindex [split [$inst getName] /] 0]
    set found 0
    foreach pattern $units {
      if {[string match $pattern $unit]} {
        set found 1
      }
    }
    if {!$found} {
      continue
    }
    if {[regexp {^DFF([HL])QN(x\d+_ASAP7_75t_\w+)$} [$master getName] -> edge suffix]} {
      set twin [$db findMaster SDF${edge}${suffix}]
      if {$twin != "NULL"} {
        set master $twin
      }
    }
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  return $area
}
