# ==============================================================================
# ceq_shift.sdc
# Scan shift constraints of the equalizer
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name clk  -period 40.0 [get_ports clk]
create_clock -name pclk -period 40.0 [get_ports pclk]

set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Shift mode selects the scan data input of every flip-flop.
set_case_analysis 1 [get_ports scan_en]
# Shift mode bypasses the reset synchronizers and opens every clock gate.
set_case_analysis 1 [get_ports scan_mode]

# ------------------------------------------------------------------------------
# Derates and design rules
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

set_max_fanout 8 [current_design]

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

set_load 0.010 [all_outputs]

# ------------------------------------------------------------------------------
# Port budgets from the mean clock arrival
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set core_edge [at_mean_arrival clk]
set apb_edge  [at_mean_arrival pclk]

# Chains 0 to 6 and the core ports
set core_inputs  [get_ports {smp_* pe_valid pe_data* pe_last scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {pe_ready chp_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$core_edge -max 10.0 $core_inputs
set_input_delay  {*}$core_edge -min 0.0  $core_inputs
set_output_delay {*}$core_edge -max 10.0 $core_outputs
set_output_delay {*}$core_edge -min 0.0  $core_outputs

# Chain 7 and the APB ports
set apb_inputs  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* scan_in[7]}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr scan_out[7]}]
set_input_delay  {*}$apb_edge -max 10.0 $apb_inputs
set_input_delay  {*}$apb_edge -min 0.0  $apb_inputs
set_output_delay {*}$apb_edge -max 10.0 $apb_outputs
set_output_delay {*}$apb_edge -min 0.0  $apb_outputs

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

# With the synchronizers bypassed the reset ports clear the flip-flops directly.
# They stay inactive while the chains shift, so the path is bounded to one core
# period and its hold check is dropped.
set_max_delay 8.68 -ignore_clock_latency -from [get_ports {rst_n presetn}]
# The reset ports do not change while the chains shift.
set_false_path -hold -from [get_ports {rst_n presetn}]

# ------------------------------------------------------------------------------
# Crossings between clk and pclk
# ------------------------------------------------------------------------------

# The two shift clocks come from separate tester channels. Functional crossing
# paths keep the bound that they have in functional mode.
set_max_delay 8.68 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# The same bound in the other direction.
set_max_delay 8.68 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# No hold relation exists between the separate shift clocks.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# No hold relation exists between the separate shift clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
