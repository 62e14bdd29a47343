# Scan shift mode

# Clocks
# The crossings and the reset pins keep the functional core_clk period as their bound.
source [file join [file dirname [info script]] mdp_parser_period.sdc]
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name tod_clk -period 10000 [get_ports tod_clk]

# Test controls
# Scan shift is on in this mode, so only the chains are timed through the scan muxes.
set_case_analysis 1 [get_ports scan_en]
# Test mode is on in this mode, so the reset pins act through the synchronizer bypass.
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] mdp_parser_common.sdc]

# Ports of the core_clk domain
set core_outside [at_mean_arrival core_clk]
set shift_budget [expr {0.3 * 10000}]
set core_inputs [get_ports {pl_valid pl_sop pl_eop pl_cfg pl_bytes* pl_data* rec_ready scan_en test_mode scan_in*}]
set_input_delay {*}$core_outside -max $shift_budget $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set core_outputs [get_ports {rec_valid rec_lane_valid* rec_kind* rec_msg* rec_length* rec_seq* rec_time* scan_out*}]
set_output_delay {*}$core_outside -max $shift_budget $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# Ports of the tod_clk domain
set tod_outside [at_mean_arrival tod_clk]
set_input_delay {*}$tod_outside -max $shift_budget [get_ports tod_time_gray*]
set_input_delay {*}$tod_outside -min 0 [get_ports tod_time_gray*]
