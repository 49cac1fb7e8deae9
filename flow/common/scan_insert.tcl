# ----------------------------------------------------------------------------
# scan_insert.tcl  Swap every flip-flop for its scan twin
# ----------------------------------------------------------------------------

# scan_replace fails on ASAP7, so the swap is done in the database. The twin
# of DFFHQNxN is SDFHxN (DFFLQN to SDFL), same drive and threshold, with QN
# only, so chains invert. The enable goes to scan_en now, the scan input is
# stitched after global placement.
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findBTerm scan_en]
if {$scan_enable == "NULL"} {
  utl::error FLW 930 "No scan_en port"
}
set enable_net [$scan_enable getNet]
if {$enable_net == "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en]
  $scan_enable connect $enable_net
}

set swapped 0
set kept 0
set orphans {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} {
    continue
  }
  set name [$master getName]
  if {[$master findMTerm SI] != "NULL" || [$master findMTerm GCLK] != "NULL"} {
    incr kept
    continue
  }
  if {![regexp {^DFF([HL])QN(x\d+_ASAP7_75t_\w+)$} $name -> edge suffix]} {
    lappend orphans "[$inst getName] ($name)"
    continue
  }
  set twin [$db findMaster SDF${edge}${suffix}]
  if {$twin == "NULL"} {
    lappend orphans "[$inst getName] ($name)"
    continue
  }

  set inst_name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] != "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $inst_name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $enable_net
  incr swapped
}

if {[llength $orphans] > 0} {
  utl::error FLW 931 "Flops without a scan twin: [lrange $orphans 0 9]"
}
if {$swapped == 0} {
  utl::error FLW 932 "No flip-flop found to swap"
}
puts "Scan: $swapped flops swapped to scan twins, $kept clock gates or scan flops kept"
