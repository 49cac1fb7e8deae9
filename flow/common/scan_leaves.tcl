# ----------------------------------------------------------------------------
# scan_leaves.tcl  Scan chains stitched again in clock tree order
# ----------------------------------------------------------------------------

# The chains were stitched by location before the tree was built, so most
# hops join flops of two leaves whose clocks part high in the tree, and the
# hold check of such a hop carries the derate of both branches. Each
# domain's chains are stitched again depth first along the tree, so that a
# hop stays on one leaf or passes to the nearest leaf in the tree. Ports,
# domains and chain lengths stay as they were.
set block [ord::get_db_block]

proc tree_parent {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    foreach input [[$iterm getInst] getITerms] {
      if {[$input isInputSignal] && [$input getNet] != "NULL" && [[$input getNet] getSigType] == "CLOCK"} {
        return [$input getNet]
      }
    }
  }
  return ""
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc is_buffer_inst {inst} {
  set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
  return [expr {$cell != "NULL" && [$cell is_buffer]}]
}

# The instance nearest the end of the chain so far
proc nearest {insts} {
  lassign $::scan_end x y
  set best ""
  foreach inst $insts {
    lassign [$inst getLocation] inst_x inst_y
    set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
    if {$best == "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

# Flops depth first along the tree. Each leaf's flops and each net's
# branches are taken nearest first, since a long hop loads the launching
# flop's functional net.
proc tree_order {net} {
  set order {}
  if {[dict exists $::scan_flops $net]} {
    set left [dict get $::scan_flops $net]
    while {[llength $left] > 0} {
      set flop [nearest $left]
      lappend order $flop
      set ::scan_end [$flop getLocation]
      set left [lsearch -all -inline -exact -not $left $flop]
    }
  }
  if {[dict exists $::scan_children $net]} {
    set drivers {}
    foreach child [dict get $::scan_children $net] {
      dict set drivers [driver_of $child] $child
    }
    while {[dict size $drivers] > 0} {
      set driver [nearest [dict keys $drivers]]
      lappend order {*}[tree_order [dict get $drivers $driver]]
      dict unset drivers $driver
    }
  }
  return $order
}

# Regions: the subtrees where the tree first branches, west to east. At the
# top these are the two strips. Each chain takes its share of every region
# in that order, so that it starts near its scan input at the north-west
# corner and ends near its scan output at the north-east corner. Cut from
# one order, the first chain ended in the west strip, 890 um of wire from
# its port, and missed setup by 197.5 ps at global routing (run
# top-scan-grt).
proc tree_regions {root} {
  set net $root
  while {![dict exists $::scan_flops $net] && [dict exists $::scan_children $net]
         && [llength [dict get $::scan_children $net]] == 1} {
    set net [lindex [dict get $::scan_children $net] 0]
  }
  set regions {}
  if {[dict exists $::scan_flops $net]} {
    lappend regions [dict get $::scan_flops $net]
  }
  if {[dict exists $::scan_children $net]} {
    foreach child [dict get $::scan_children $net] {
      lappend regions [tree_order $child]
    }
  }
  set placed {}
  foreach flops $regions {
    set x 0.0
    foreach flop $flops {
      set x [expr {$x + [lindex [$flop getLocation] 0]}]
    }
    lappend placed [list [expr {$x / [llength $flops]}] $flops]
  }
  return [lmap region [lsort -real -index 0 $placed] {lindex $region 1}]
}

# Scan flops by leaf, and the tree above them
set ::scan_flops {}
set ::scan_children {}
set roots {}
set seen {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential] || [$inst findITerm SI] == "NULL"} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  dict lappend ::scan_flops $net $inst
  while {![dict exists $seen $net]} {
    dict set seen $net 1
    set parent [tree_parent $net]
    if {$parent == ""} {
      lappend roots $net
      break
    }
    dict lappend ::scan_children $parent $net
    set net $parent
  }
}

# Chain ends: the net behind each scan input port's own buffer, and the
# input of the buffer that drives each scan output port. The repair buffers
# beyond them were placed for the old end flops: the input side's go with
# the other buffers left driving nothing, the output side's below. Left in
# place, they took chain 16's output on a zigzag of long wires to 180.7 ps
# of negative slack at the top's global routing (run top-scan-grt).
proc chain_input {bterm} {
  set net [$bterm getNet]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] == 1 && [is_buffer_inst [[lindex $loads 0] getInst]]} {
    return [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  return $net
}
proc chain_output {bterm} {
  return [[driver_of [$bterm getNet]] findITerm A]
}
proc output_repeaters {input} {
  set found {}
  set net [$input getNet]
  while {1} {
    set upper [driver_of $net]
    if {$upper == "" || ![is_buffer_inst $upper] || [llength [$net getITerms]] != 2} {
      return $found
    }
    lappend found $upper
    set net [[$upper findITerm A] getNet]
  }
}

proc root_port {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver [driver_of $net]
    if {$driver == ""} {
      return ""
    }
    set net [[lindex [lmap iterm [$driver getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# Each scan input comes off its net; buffers left driving nothing go
set ends {}
foreach {domain chains} $::env(XAE_SCAN_CHAINS) {
  foreach chain $chains {
    dict set ends $chain [list [chain_input [$block findBTerm "scan_in\[$chain\]"]] \
      [chain_output [$block findBTerm "scan_out\[$chain\]"]]]
  }
}
set old_nets {}
dict for {net flops} $::scan_flops {
  foreach flop $flops {
    set si [$flop findITerm SI]
    lappend old_nets [$si getNet]
    $si disconnect
  }
}
set inputs [lmap end [dict values $ends] {lindex $end 0}]
set removed 0
foreach net [lsort -unique $old_nets] {
  while {$net ni $inputs && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set driver [driver_of $net]
    if {$driver == "" || ![is_buffer_inst $driver]} {
      break
    }
    set upper [[lindex [lmap iterm [$driver getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    set net $upper
  }
}

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set within 0
set hops 0
foreach {domain chains} $::env(XAE_SCAN_CHAINS) {
  set flops {}
  set regions {}
  foreach root $roots {
    if {[root_port $root] eq $domain} {
      set ::scan_end [list [[$block getCoreArea] xMin] [[$block getCoreArea] yMin]]
      set regions [list [tree_order $root]]
      if {[info exists ::env(XAE_SCAN_REGIONS)] && $::env(XAE_SCAN_REGIONS)} {
        set regions [tree_regions $root]
      }
    }
  }
  if {[llength [concat {*}$regions]] == 0} {
    utl::error FLW 1020 "No scan flops under the $domain port's clock tree"
  }
  set count [llength $chains]

  for {set band 0} {$band < $count} {incr band} {
    set chain [lindex $chains $band]
    set members {}
    foreach flops $regions {
      set total [llength $flops]
      lappend members {*}[lrange $flops [expr {$band * $total / $count}] [expr {($band + 1) * $total / $count - 1}]]
    }

    # A chain never ends on a synchronizer's first stage
    for {set i [expr {[llength $members] - 1}]} {$i >= 0} {incr i -1} {
      if {![string match *sync_stage1* [[lindex $members $i] getName]]} {
        break
      }
    }
    set members [linsert [lreplace $members $i $i] end [lindex $members $i]]

    lassign [dict get $ends $chain] previous drive
    set leaf ""
    foreach flop $members {
      [$flop findITerm SI] connect $previous
      set previous [[$flop findITerm QN] getNet]
      set clock [[$flop findITerm CLK] getNet]
      incr hops
      if {$clock == $leaf} {
        incr within
      }
      set leaf $clock
    }
    set repeaters [output_repeaters $drive]
    $drive disconnect
    $drive connect $previous
    foreach buffer $repeaters {
      set output [[$buffer findITerm Y] getNet]
      odb::dbInst_destroy $buffer
      if {[llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
        odb::dbNet_destroy $output
      }
      incr removed
    }
    puts $report "chain $chain $domain [llength $members] [[lindex $members 0] getName] [[lindex $members end] getName]"
  }
}
close $report
if {$hops != [llength $old_nets]} {
  utl::error FLW 1021 "[expr {[llength $old_nets] - $hops}] scan flops under no chain's clock tree"
}
puts "Scan: chains stitched again in tree order, $within of $hops hops within one leaf, $removed buffers removed"

# The estimator does not follow connections made in the database, and
# repair stops on its stale parasitics (EST-0104) without this
estimate_parasitics -placement
