# ----------------------------------------------------------------------------
# xae_top_flow.sdc  Top-level constraints for placement and repair
# ----------------------------------------------------------------------------
# Timing views are written with ::env(XAE_TIMING_VIEW) at 1, which drops set_driving_cell.

set_units -time ps -capacitance fF

# -- Clocks ------------------------------------------------------------------

create_clock -name clk  -period 1250  [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

# The partitions' views carry their own clock insertion in every arc, while
# before the tree the top's registers are ideal. Until the tree is built the
# partitions' clock pins take the negative of that insertion, as the
# balanced tree will.
if {(![info exists ::clock_tree_built] || !$::clock_tree_built)
    && [info exists ::env(XAE_BLOCK_LATENCY)] && [file exists $::env(XAE_BLOCK_LATENCY)]} {
    set latency_file [open $::env(XAE_BLOCK_LATENCY)]
    set insertion [lindex [read $latency_file] 1]
    close $latency_file
    set_clock_latency [expr {-$insertion * 1e12}] [get_pins u_slice*/clk]
}

# -- Shared budgets and crossings --------------------------------------------

# The flow reads a copy of this file from its results folder, so fall back to
# the constraints folder of the project root
set common [file join [file dirname [info script]] xae_top_common.sdc]
if {![file exists $common]} {
    set common constraints/xae_top_common.sdc
}
source $common

# -- Test and scan ports -----------------------------------------------------

# scan_en is left free, so that repair also works on the shift and capture
# paths. Only shift times it, with 6,000 ps from the port to the partitions'
# flops (a 10,000 ps period less its 4,000 ps budget). Here it gets the same
# time, so the input delay is 1,250 - 6,000 ps. The other scan ports get 500
# ps, the same share of the cycle as the 4,000 ps of shift.
set_input_delay  {*}$outside -max -4750 [get_ports scan_en]
set_input_delay  {*}$outside -min 0     [get_ports scan_en]
set_input_delay  {*}$outside -max 500 $clk_scan_inputs
set_input_delay  {*}$outside -min 0   $clk_scan_inputs
set_output_delay {*}$outside -max 500 $clk_scan_outputs
set_output_delay {*}$outside -min 0   $clk_scan_outputs
set_input_delay  {*}$apb_outside -max 500 $pclk_scan_input
set_input_delay  {*}$apb_outside -min 0   $pclk_scan_input
set_output_delay {*}$apb_outside -max 500 $pclk_scan_output
set_output_delay {*}$apb_outside -min 0   $pclk_scan_output

# test_mode drives only the clock gates' test enable, which both sign-off
# modes hold constant by case analysis (0 in func, 1 in shift), so no mode
# times a path from it. Here it is left free, so that repair buffers its net
# for slew and load: held at 0, it had no buffer and reached the gates' SE
# pins in 3.58 ns (run first-pass). Its input delays (max 0, min one period)
# leave setup and hold slack on every path from it, so timing repair spends
# nothing there.
set_input_delay  {*}$outside -max 0    [get_ports test_mode]
set_input_delay  {*}$outside -min 1250 [get_ports test_mode]

# -- Flat input budgets ------------------------------------------------------

# Flat timing of the whole block measures the input budgets from the register
# nearest the mean arrival of all registers, which the partitions' registers
# outnumber. Once routed, that reference came 30.4 ps after the top's own
# (run clean-4f2ab87) and took all of the ready input's slack. With the tree
# built, the max input delays on clk are raised by that much, so repair closes
# the inputs against either reference.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set flat_margin 30
    set_input_delay {*}$outside -max [expr {500 + $flat_margin}] $token_inputs
    set_input_delay {*}$outside -max [expr {440 + $flat_margin}] $query_inputs
    set_input_delay {*}$outside -max [expr {560 + $flat_margin}] [get_ports m_axis_out_tready]
    set_input_delay {*}$outside -max [expr {500 + $flat_margin}] $clk_scan_inputs
}

# Hold on the stream inputs is repaired at the global route stage, where the
# broadcast registers' clock can read far from its routed value: in trial t1
# a leaf net into the south broadcast gate grew from 15.8 to 61.4 fF once
# routed, and its registers went from 28 ps before the reference register to
# 24 ps after it at FF, which left 186 input paths short of hold. The min
# input delays of the stream inputs are lowered by 30 ps from the tree on, so
# that the hold buffers cover such a shift. The ECOs on the routed database
# (XAE_ECO_IN set) time hold at the sign-off budgets.
if {[info exists ::clock_tree_built] && $::clock_tree_built && ![info exists ::env(XAE_ECO_IN)]} {
    set hold_margin 30
    set_input_delay {*}$outside -min [expr {-$hold_margin}] $token_inputs
    set_input_delay {*}$outside -min [expr {-$hold_margin}] $query_inputs
}
