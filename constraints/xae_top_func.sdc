# ----------------------------------------------------------------------------
# xae_top_func.sdc  Top-level constraints in functional mode
# ----------------------------------------------------------------------------
# Timing views are written with ::env(XAE_TIMING_VIEW) at 1, which drops set_driving_cell.

set_units -time ps -capacitance fF

# -- Clocks ------------------------------------------------------------------

create_clock -name clk  -period 1250  [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

# -- Mode --------------------------------------------------------------------

# Functional operation keeps scan shift off and leaves the clock gates to
# their own enables
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# -- Shared budgets and crossings --------------------------------------------

# The flow reads a copy of this file from its results folder, so fall back to
# the constraints folder of the project root
set common [file join [file dirname [info script]] xae_top_common.sdc]
if {![file exists $common]} {
    set common constraints/xae_top_common.sdc
}
source $common

# -- Scan ports --------------------------------------------------------------

# Flip-flops check their scan inputs whatever scan_en holds, so the chain ends
# keep a budget in this mode too. It is 500 ps, the same share of the cycle as
# the 4,000 ps of shift.
set_input_delay  {*}$outside -max 500 $clk_scan_inputs
set_input_delay  {*}$outside -min 0   $clk_scan_inputs
set_output_delay {*}$outside -max 500 $clk_scan_outputs
set_output_delay {*}$outside -min 0   $clk_scan_outputs
set_input_delay  {*}$apb_outside -max 500 $pclk_scan_input
set_input_delay  {*}$apb_outside -min 0   $pclk_scan_input
set_output_delay {*}$apb_outside -max 500 $pclk_scan_output
set_output_delay {*}$apb_outside -min 0   $pclk_scan_output
