# ----------------------------------------------------------------------------
# xae_top_shift.sdc  Top-level constraints in scan shift mode
# ----------------------------------------------------------------------------
# Timing views are written with ::env(XAE_TIMING_VIEW) at 1, which drops set_driving_cell.

set_units -time ps -capacitance fF

# -- Clocks ------------------------------------------------------------------

create_clock -name clk  -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

# -- Mode --------------------------------------------------------------------

# Scan test forces the clock gates open and leaves scan_en free, so that
# shift and capture are both timed
set_case_analysis 1 [get_ports test_mode]

# -- Shared budgets and crossings --------------------------------------------

# The flow reads a copy of this file from its results folder, so fall back to
# the constraints folder of the project root
set common [file join [file dirname [info script]] xae_top_common.sdc]
if {![file exists $common]} {
    set common constraints/xae_top_common.sdc
}
source $common

# -- Scan ports --------------------------------------------------------------

# Both clock ports carry the tester's shift clock. The pclk tree is far
# shorter than the clk tree, so the ends of the pclk chain are timed against
# pclk's own mean arrival.
set_input_delay  {*}$outside -max 4000 [get_ports scan_en]
set_input_delay  {*}$outside -min 0    [get_ports scan_en]
set_input_delay  {*}$outside -max 4000 $clk_scan_inputs
set_input_delay  {*}$outside -min 0    $clk_scan_inputs
set_output_delay {*}$outside -max 4000 $clk_scan_outputs
set_output_delay {*}$outside -min 0    $clk_scan_outputs
set_input_delay  {*}$apb_outside -max 4000 $pclk_scan_input
set_input_delay  {*}$apb_outside -min 0    $pclk_scan_input
set_output_delay {*}$apb_outside -max 4000 $pclk_scan_output
set_output_delay {*}$apb_outside -min 0    $pclk_scan_output
