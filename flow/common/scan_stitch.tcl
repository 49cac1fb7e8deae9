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

# A port buffer's master: the one that the flow gave its input ports
proc port_buffer_master {} {
  set block [ord::get_db_block]
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] != "INPUT" || [$bterm getNet] == "NULL"} {
      continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
      if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
        return [[$iterm getInst] getMaster]
      }
    }
  }
  utl::error FLW 985 "No buffered input port to take a port buffer from"
}

# Remove a net that drives nothing, with its drivers (a tie cell, or a
# buffer and the tie behind it)
proc drop_dead_net {net} {
  if {$net == "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] > 0} {
    return
  }
  set inputs {}
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
    foreach input [$driver getITerms] {
      if {[$input isInputSignal] && [$input getNet] != "NULL"} {
        lappend inputs [$input getNet]
      }
    }
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    drop_dead_net $input
  }
}

# A buffer at a point, clamped into the core, driving a new net
proc place_buffer {name x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [port_buffer_master] $name]
  set core [$block getCoreArea]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$buffer getBBox] getDX])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$buffer getBBox] getDY])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc buffer_pin {buffer output} {
  foreach iterm [$buffer getITerms] {
    if {$output ? [$iterm isOutputSignal] : [$iterm isInputSignal]} {
      return $iterm
    }
  }
}

# Drive a scan output port from a chain's last flop through two buffers of
# its own, for detailed placement to legalize: one at the flop, one at the
# port. The port's old driver (a tie, or a buffer of one) goes. The flow
# gives a tied port no buffer of its own, and global placement removes the
# synthesis buffers before that, so in run first-pass every scan output
# was left on its flop's functional net. Neither buffer is held from
# repair: a held buffer stopped slew repair wherever a net into it needed
# buffering (RSZ-3006, at the top's placement).
proc drive_port {bterm net flop} {
  set block [ord::get_db_block]
  set old_net [$bterm getNet]
  if {$old_net != "NULL"} {
    $bterm disconnect
    drop_dead_net $old_net
  }
  set index [regsub -all {[^0-9]} [$bterm getName] ""]
  set pin [$bterm getBBox]
  lassign [$flop getLocation] fx fy
  set drive [place_buffer "scan_out_drive_$index" $fx $fy]
  set buffer [place_buffer "scan_out_buffer_$index" [$pin xMin] [$pin yMin]]
  set inner_net [odb::dbNet_create $block "scan_out_inner_$index"]
  set port_net [odb::dbNet_create $block "scan_out_port_$index"]
  [buffer_pin $drive 0] connect $net
  [buffer_pin $drive 1] connect $inner_net
  [buffer_pin $buffer 0] connect $inner_net
  [buffer_pin $buffer 1] connect $port_net
  $bterm connect $port_net
  global_connect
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
    drive_port $scan_out $previous [lindex $members end]
    puts $report "chain $chain $domain [llength $members] [[lindex $members 0] getName] [[lindex $members end] getName]"
  }
}
close $report

if {[dict size $flops_by_domain] > 0} {
  utl::error FLW 984 "Scan flops on clocks without chains: [dict keys $flops_by_domain]"
}
puts "Scan: chains stitched, see scan_chains.txt"
