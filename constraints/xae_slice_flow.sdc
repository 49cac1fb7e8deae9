# ----------------------------------------------------------------------------
# xae_slice_flow.sdc  Partition constraints for placement and repair
# ----------------------------------------------------------------------------
# Timing views are written with ::env(XAE_TIMING_VIEW) at 1, which drops set_driving_cell.

set_units -time ps -capacitance fF

# -- Clock -------------------------------------------------------------------

create_clock -name clk -period 1250 [get_ports clk]

# -- Shared budgets ----------------------------------------------------------

# The flow reads a copy of this file from its results folder, so fall back to
# the constraints folder of the project root
set common [file join [file dirname [info script]] xae_slice_common.sdc]
if {![file exists $common]} {
    set common constraints/xae_slice_common.sdc
}
source $common

# -- Test and scan ports -----------------------------------------------------

# test_mode and scan_en are left free, so that repair also works on the shift
# and capture paths. The test ports get 500 ps, the same share of the cycle as
# the 4,000 ps of shift, and the same hold checks.
set_input_delay  {*}$outside -max 500 [get_ports {test_mode scan_en scan_in[*]}]
set_input_delay  {*}$outside -min 0   [get_ports {test_mode scan_en scan_in[*]}]
set_output_delay {*}$outside -max 500 [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0   [get_ports scan_out[*]]

# -- Memory hold margin ------------------------------------------------------

# Each memory hangs on a register leaf, at the end of its longest wire. Its
# 50 ps hold time lost 27 ps between global and detailed routing in run
# clean-1175498, which ended at -11.9 ps at FF on 53 write-data pins after
# the flow's 15 ps margin. The flow repairs the memory inputs to 20 ps more
# uncertainty than sign-off's 8 ps.
#
# An uncertainty on a pin replaces the clock's own there for both checks, so
# the setup value is set again. With the hold value alone the memory inputs
# had no setup uncertainty in the flow, and in run clean-d2ad4ae a state
# memory's address met by 35.6 ps in the flow and missed by 2.4 ps at
# sign-off.
set_clock_uncertainty -setup 38 [get_pins */u_macro/clk]
set_clock_uncertainty -hold  28 [get_pins */u_macro/clk]
