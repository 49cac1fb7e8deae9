# ----------------------------------------------------------------------------
# pins.tcl  Top pins by interface and edge
# ----------------------------------------------------------------------------

source $::env(XAE_FLOW)/common/edge_pin.tcl

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]

proc port_bits {patterns} {
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend group [$bterm getName]
      }
    }
    lappend names {*}[lsort -dictionary $group]
  }
  return $names
}

# Spread pins evenly over a span of an edge, on the layer's free tracks
proc spread_pins {names edge layer from to} {
  set block [ord::get_db_block]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set grid [$block findTrackGrid $tech_layer]
  set vertical [expr {$edge in {north south}}]
  set tracks {}
  foreach t [lsort -integer -unique [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]] {
    set t [ord::dbu_to_microns $t]
    if {$t >= $from && $t <= $to} {
      lappend tracks $t
    }
  }
  if {[llength $tracks] < 2 * [llength $names]} {
    utl::error FLW 1030 "Too few $layer tracks for [llength $names] pins on the $edge edge"
  }
  set step [expr {double([llength $tracks]) / [llength $names]}]
  for {set i 0} {$i < [llength $names]} {incr i} {
    edge_pin [lindex $names $i] $layer $edge [lindex $tracks [expr {int(($i + 0.5) * $step)}]]
  }
}

set half [expr {$die_height / 2}]
source $::env(XAE_FLOW)/xae_top/strips.tcl
set west_strip [expr {$::env(XAE_CORE_MARGIN) + $::xae_west_strip}]
set east_strip [expr {$die_width - $::env(XAE_CORE_MARGIN) - $::xae_east_strip}]

# Streams in from the west, rows out to the east
spread_pins [port_bits {s_axis_tok_tvalid s_axis_tok_tready s_axis_tok_tlast s_axis_tok_tuser* s_axis_tok_tdata*}] \
  west M6 [expr {$half + 2}] [expr {$die_height - 2}]
spread_pins [port_bits {s_axis_qry_tvalid s_axis_qry_tready s_axis_qry_tlast s_axis_qry_tdata*}] \
  west M6 2 [expr {$half - 2}]
spread_pins [port_bits {m_axis_out_tvalid m_axis_out_tready m_axis_out_tlast m_axis_out_tuser* m_axis_out_tdata*}] \
  east M6 2 [expr {$die_height - 2}]

# APB, resets, test and the chains' starts over the west strip. The APB
# chain also ends there.
set scan_outs [port_bits {scan_out*}]
spread_pins [list presetn pclk {*}[port_bits {apb_*}] rst_n test_mode scan_en {*}[port_bits {scan_in*}] \
  [lindex $scan_outs end]] north M5 2 $west_strip

# The clk chains end in the east, through the partitions or along the top
spread_pins [lrange $scan_outs 0 end-1] north M5 $east_strip [expr {$die_width - 2}]

# Core clock above the middle channel of the north row
set slice [[ord::get_db] findMaster xae_slice]
set slice_width [ord::dbu_to_microns [$slice getWidth]]
set clock_x [expr {$west_strip + 2 * $slice_width + 1.5 * $::env(XAE_CHANNEL)}]
spread_pins clk north M5 [expr {$clock_x - 1}] [expr {$clock_x + 1}]

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] == "NONE"} {
    utl::error FLW 1031 "Port [$bterm getName] has no pin position"
  }
}
