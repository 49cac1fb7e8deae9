# ----------------------------------------------------------------------------
# scan_stitch.tcl  Scan chains by clock domain and location
# ----------------------------------------------------------------------------

set block [ord::get_db_block]

# Clock domain of a net, traced back through buffers and clock gates to a port
proc clock_domain {net depth} {
  if {$net == "NULL" || $depth > 40} {
    return ""
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] == "INPUT"} {
      return [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    set master [$driver getMaster]
    if {[$master findMTerm GCLK] != "NULL"} {
      return [clock_domain [[$driver findITerm CLK] getNet] [expr {$depth + 1}]]
    }
    set inputs {}
    foreach input [$driver getITerms] {
      if {[$input isInputSignal]} {
        lappend inputs $input
      }
    }
    if {[llength $inputs] == 1} {
      return [clock_domain [[lindex $inputs 0] getNet] [expr {$depth + 1}]]
    }
  }
  return ""
}

proc is_buffer {inst} {
  set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
  return [expr {$cell != "NULL" && [$cell is_buffer]}]
}

# A port's net inside the block, past a port buffer
proc port_net_inside {bterm} {
  set net [$bterm getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$bterm getName]]
    $bterm connect $net
  }
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] == 1} {
    set buffer [[lindex $loads 0] getInst]
    if {[is_buffer $buffer]} {
      foreach iterm [$buffer getITerms] {
        if {[$iterm isOutputSignal]} {
          return [$iterm getNet]
        }
      }
    }
  }
  return $net
}

# Drive an output port from a chain's last flop, past a port buffer, dropping its tie
proc drive_port {bterm net} {
  set block [ord::get_db_block]
  set old_net [$bterm getNet]
  set target $bterm
  if {$old_net != "NULL"} {
    foreach iterm [$old_net getITerms] {
      if {[$iterm isOutputSignal] && [is_buffer [$iterm getInst]]} {
        foreach input [[$iterm getInst] getITerms] {
          if {[$input isInputSignal]} {
            set target $input
          }
        }
      }
    }
  }
  set dropped [$target getNet]
  $target disconnect
  $target connect $net
  if {$dropped != "NULL" && [llength [$dropped getBTerms]] == 0} {
    set loads [lmap iterm [$dropped getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] == 0} {
      foreach iterm [$dropped getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $dropped
    }
  }
}

# Scan flops by domain
set flops_by_domain [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master findMTerm SI] == "NULL"} {
    continue
  }
  set domain [clock_domain [[$inst findITerm CLK] getNet] 0]
  if {$domain == ""} {
    utl::error FLW 980 "No clock port found for [$inst getName]"
  }
  lassign [$inst getLocation] x y
  dict lappend flops_by_domain $domain [list $inst $x $y]
}

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
foreach {domain chains} $::env(XAE_SCAN_CHAINS) {
  if {![dict exists $flops_by_domain $domain]} {
    utl::error FLW 981 "No scan flops on $domain"
  }
  set flops [lsort -integer -index 2 [dict get $flops_by_domain $domain]]
  dict unset flops_by_domain $domain
  set total [llength $flops]
  set count [llength $chains]

  # Bands of equal length from south to north, each run west to east
  for {set band 0} {$band < $count} {incr band} {
    set chain [lindex $chains $band]
    set first [expr {$band * $total / $count}]
    set last [expr {($band + 1) * $total / $count - 1}]
    set members [lmap entry [lsort -integer -index 1 [lrange $flops $first $last]] {lindex $entry 0}]

    # A chain never ends on a synchronizer's first stage
    set end [expr {[llength $members] - 1}]
    for {set i $end} {$i >= 0} {incr i -1} {
      if {![string match *sync_stage1* [[lindex $members $i] getName]]} {
        break
      }
    }
    if {$i < 0} {
      utl::error FLW 982 "Chain $chain holds only synchronizer first stages"
    }
    set members [linsert [lreplace $members $i $i] end [lindex $members $i]]

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in == "NULL" || $scan_out == "NULL"} {
      utl::error FLW 983 "No ports scan_in\[$chain\] and scan_out\[$chain\]"
    }
    set previous [port_net_inside $scan_in]
    foreach flop $members {
      set si [$flop findITerm SI]
      if {[$si getNet] != "NULL"} {
        $si disconnect
      }
      $si connect $previous
      set previous [[$flop findITerm QN] getNet]
      if {$previous == "NULL"} {
        set previous [odb::dbNet_create $block "scan_${chain}_[$flop getId]"]
        [$flop findITerm QN] connect $previous
      }
    }
    drive_port $scan_out $previous
    puts $report "chain $chain $domain [llength $members] [[lindex $members 0] getName] [[lindex $members end] getName]"
  }
}
close $report

if {[dict size $flops_by_domain] > 0} {
  utl::error FLW 984 "Scan flops on clocks without chains: [dict keys $flops_by_domain]"
}
puts "Scan: chains stitched, see scan_chains.txt"
