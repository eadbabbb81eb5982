# ==============================================================================
# ceq_func.sdc
# Functional-mode constraints of the equalizer
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name clk  -period 8.680  [get_ports clk]
create_clock -name pclk -period 26.040 [get_ports pclk]

set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Functional mode holds the scan controls inactive.
set_case_analysis 0 [get_ports scan_en]
# Functional mode holds the scan controls inactive, so the reset synchronizers are in use.
set_case_analysis 0 [get_ports scan_mode]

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
set_load 0.020 [get_ports chp_*]

# ------------------------------------------------------------------------------
# Port budgets from the mean clock arrival
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set core_edge [at_mean_arrival clk]
set apb_edge  [at_mean_arrival pclk]

# West: samples
set_input_delay {*}$core_edge -max 3.5 [get_ports smp_*]
set_input_delay {*}$core_edge -min 0.0 [get_ports smp_*]

# North: path estimates
set_input_delay  {*}$core_edge -max 3.9 [get_ports {pe_valid pe_data* pe_last}]
set_input_delay  {*}$core_edge -min 0.0 [get_ports {pe_valid pe_data* pe_last}]
set_output_delay {*}$core_edge -max 3.9 [get_ports pe_ready]
set_output_delay {*}$core_edge -min 0.0 [get_ports pe_ready]

# East: chips
set_output_delay {*}$core_edge -max 4.7 [get_ports chp_*]
set_output_delay {*}$core_edge -min 0.0 [get_ports chp_*]

# South: APB3
set_input_delay  {*}$apb_edge -max 13.0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay  {*}$apb_edge -min 0.0  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_output_delay {*}$apb_edge -max 13.0 [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$apb_edge -min 0.0  [get_ports {apb_prdata* apb_pready apb_pslverr}]

# ------------------------------------------------------------------------------
# Scan ports
# ------------------------------------------------------------------------------

# The chain ends carry no data in this mode but are timed all the same, so that
# no endpoint is left open. Chains 0 to 6 shift on clk and chain 7 on pclk, and
# each side of the port gets half the period of its chain's clock.
set core_chains [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_ends   [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$core_edge -max 4.34  $core_chains
set_input_delay  {*}$core_edge -min 0.0   $core_chains
set_output_delay {*}$core_edge -max 4.34  $core_ends
set_output_delay {*}$core_edge -min 0.0   $core_ends
set_input_delay  {*}$apb_edge  -max 13.02 [get_ports {scan_in[7]}]
set_input_delay  {*}$apb_edge  -min 0.0   [get_ports {scan_in[7]}]
set_output_delay {*}$apb_edge  -max 13.02 [get_ports {scan_out[7]}]
set_output_delay {*}$apb_edge  -min 0.0   [get_ports {scan_out[7]}]

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

# Both resets are asserted asynchronously and released through two-stage
# synchronizers. The port delay is bounded to one core period and the hold
# check is dropped, since the release is sampled in the synchronizer.
set_max_delay 8.68 -ignore_clock_latency -from [get_ports {rst_n presetn}]
# The release is resampled by the synchronizer, so no hold relation exists.
set_false_path -hold -from [get_ports {rst_n presetn}]

# ------------------------------------------------------------------------------
# Crossings between clk and pclk
# ------------------------------------------------------------------------------

# Configuration and status cross by a four-phase handshake with two-stage
# synchronizers and held data. Each crossing path is bounded to one core period
# so that held data settle before the synchronized request is seen.
set_max_delay 8.68 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# The same bound for the status handshake and its held data.
set_max_delay 8.68 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# The handshake tolerates any hold relation between the asynchronous clocks.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# The handshake tolerates any hold relation between the asynchronous clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
