# ----------------------------------------------------------------------------
# xae_slice_common.sdc  Partition budgets shared by every mode
# ----------------------------------------------------------------------------

# -- Uncertainty and variation -----------------------------------------------

set_clock_uncertainty -setup 38 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The memories have only a typical view, so they carry twice the derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram*]

# -- Drivers and loads -------------------------------------------------------

if {![info exists ::env(XAE_TIMING_VIEW)] || !$::env(XAE_TIMING_VIEW)} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
}
set_load 5 [all_outputs]

# -- Port budgets ------------------------------------------------------------

# Edge registers drive their pins by 250 ps and the channel adds 20 ps, so
# inputs arrive at 270 ps and outputs are due 1,000 ps before the next edge.
# The minimum of 0 ignores the driving register's clock-to-output (about 35 ps
# at FF), which covers skew of the shared clock tree between partitions. Every
# hop also crosses the next partition to its east-edge register, so hold is
# not at risk.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Broadcast chain
set_input_delay  {*}$outside -max 270  [get_ports bcast_in_*]
set_input_delay  {*}$outside -min 0    [get_ports bcast_in_*]
set_output_delay {*}$outside -max 1000 [get_ports bcast_out_*]
set_output_delay {*}$outside -min 0    [get_ports bcast_out_*]

# Row chain
set row_inputs  [get_ports {row_in_valid row_in_half row_in_index[*] row_in_data[*] row_out_ready}]
set row_outputs [get_ports {row_out_valid row_out_half row_out_index[*] row_out_data[*] row_in_ready}]
set_input_delay  {*}$outside -max 270  $row_inputs
set_input_delay  {*}$outside -min 0    $row_inputs
set_output_delay {*}$outside -max 1000 $row_outputs
set_output_delay {*}$outside -min 0    $row_outputs

# Tile credit
set_input_delay  {*}$outside -max 270  [get_ports credit_in]
set_input_delay  {*}$outside -min 0    [get_ports credit_in]
set_output_delay {*}$outside -max 1000 [get_ports credit_out]
set_output_delay {*}$outside -min 0    [get_ports credit_out]

# Reset pipeline and identity
set_input_delay  {*}$outside -max 270  [get_ports {rst_n slice_id[*]}]
set_input_delay  {*}$outside -min 0    [get_ports {rst_n slice_id[*]}]
