# ----------------------------------------------------------------------------
# xae_top_common.sdc  Top-level budgets and crossings shared by every mode
# ----------------------------------------------------------------------------

# -- Uncertainty and variation -----------------------------------------------

set_clock_uncertainty -setup 38 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The parameter memory has only a typical view, so it carries twice the
# derate. The partitions have views for each corner and take the design's.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram*]

# -- Drivers and loads -------------------------------------------------------

if {![info exists ::env(XAE_TIMING_VIEW)] || !$::env(XAE_TIMING_VIEW)} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
}
set_load 5 [all_outputs]

# -- Port budgets on clk -----------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Tokens
set token_inputs [get_ports {s_axis_tok_tdata[*] s_axis_tok_tuser[*] s_axis_tok_tlast s_axis_tok_tvalid}]
set_input_delay  {*}$outside -max 500 $token_inputs
set_input_delay  {*}$outside -min 0   $token_inputs
set_output_delay {*}$outside -max 500 [get_ports s_axis_tok_tready]
set_output_delay {*}$outside -min 0   [get_ports s_axis_tok_tready]

# Queries
set query_inputs [get_ports {s_axis_qry_tdata[*] s_axis_qry_tlast s_axis_qry_tvalid}]
set_input_delay  {*}$outside -max 440 $query_inputs
set_input_delay  {*}$outside -min 0   $query_inputs
set_output_delay {*}$outside -max 440 [get_ports s_axis_qry_tready]
set_output_delay {*}$outside -min 0   [get_ports s_axis_qry_tready]

# Output rows
set row_outputs [get_ports {m_axis_out_tdata[*] m_axis_out_tuser[*] m_axis_out_tlast m_axis_out_tvalid}]
set_output_delay {*}$outside -max 560 $row_outputs
set_output_delay {*}$outside -min 0   $row_outputs
set_input_delay  {*}$outside -max 560 [get_ports m_axis_out_tready]
set_input_delay  {*}$outside -min 0   [get_ports m_axis_out_tready]

# -- Port budgets on pclk ----------------------------------------------------

set apb_outside [at_mean_arrival pclk]

# APB
set apb_inputs  [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay  {*}$apb_outside -max 4500 $apb_inputs
set_input_delay  {*}$apb_outside -min 0    $apb_inputs
set_output_delay {*}$apb_outside -max 4500 $apb_outputs
set_output_delay {*}$apb_outside -min 0    $apb_outputs

# -- Scan chain ends by clock ------------------------------------------------

# Chains 0 to 19 shift on clk and chain 20 on pclk, so each end is timed
# against the mean arrival of its own domain
set clk_scan_inputs  {}
set clk_scan_outputs {}
for {set chain 0} {$chain < 20} {incr chain} {
    lappend clk_scan_inputs  [get_ports "scan_in\[$chain\]"]
    lappend clk_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set pclk_scan_input  [get_ports "scan_in\[20\]"]
set pclk_scan_output [get_ports "scan_out\[20\]"]

# -- Asynchronous resets -----------------------------------------------------

set first_stages [get_pins -hierarchical *sync_stage1*/D]

# rst_n and presetn change at any time and enter only through the first stages
# of their xae_sync synchronizers (presetn in both clocks). Input delays of 0
# give the paths a start, and the wire to the first stages is bounded to one
# clk period in place of a clock check, with hold not checked.
set_input_delay 0 -clock clk  [get_ports rst_n]
set_input_delay 0 -clock pclk [get_ports presetn]
set_max_delay 1250 -ignore_clock_latency -from [get_ports {rst_n presetn}] -to $first_stages
set_false_path -hold -from [get_ports {rst_n presetn}] -to $first_stages

# -- Crossings between clk and pclk ------------------------------------------

set clk_registers  [all_registers -clock clk]
set pclk_registers [all_registers -clock pclk]

# The APB request and the held address, write data and direction pass into
# clk. The request enters xae_sync, and the held values are used only after
# the synchronized request, two clk edges later. Bounding these paths to one
# clk period keeps them settled by then. The clocks are unrelated, so hold is
# not checked.
set_max_delay 1250 -ignore_clock_latency -from $pclk_registers -to $clk_registers
set_false_path -hold -from $pclk_registers -to $clk_registers

# The acknowledge, the held read data and error, and the core reset flag pass
# into pclk under the same rule. One clk period is far inside the two pclk
# edges that the synchronized acknowledge takes.
set_max_delay 1250 -ignore_clock_latency -from $clk_registers -to $pclk_registers
set_false_path -hold -from $clk_registers -to $pclk_registers
