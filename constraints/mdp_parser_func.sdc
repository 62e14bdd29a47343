# Functional mode

# Clocks
source [file join [file dirname [info script]] mdp_parser_period.sdc]
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name tod_clk -period 3200 [get_ports tod_clk]

# Test controls
# Scan shift is off in this mode, so the scan muxes pass only functional data.
set_case_analysis 0 [get_ports scan_en]
# Test mode is off in this mode, so the reset synchronizers are in use.
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] mdp_parser_common.sdc]

# Scan lockup latches
set lockup_outputs [get_pins -quiet scan_lockup_*/Q]
if {[llength $lockup_outputs]} {
    # The lockup latches join tod_clk and core_clk flops on chain 0 and carry
    # shift data alone, which scan_en holds off here, so bound them as a
    # crossing of one core_clk period.
    set_max_delay -ignore_clock_latency $core_period -through $lockup_outputs
    # The clocks are asynchronous in this mode, so hold across them means nothing.
    set_false_path -hold -through $lockup_outputs
}

# Payload from the receive pipeline
set core_outside [at_mean_arrival core_clk]
set payload_ports [get_ports {pl_valid pl_sop pl_eop pl_cfg pl_bytes* pl_data*}]
set_input_delay {*}$core_outside -max 360 $payload_ports
set_input_delay {*}$core_outside -min 0 $payload_ports

# Record link to the book builder
set_input_delay {*}$core_outside -max 410 [get_ports rec_ready]
set_input_delay {*}$core_outside -min 0 [get_ports rec_ready]
set record_ports [get_ports {rec_valid rec_lane_valid* rec_kind* rec_msg* rec_length* rec_seq* rec_time*}]
set_output_delay {*}$core_outside -max 410 $record_ports
set_output_delay {*}$core_outside -min 0 $record_ports

# Time bus
set tod_outside [at_mean_arrival tod_clk]
set_input_delay {*}$tod_outside -max 1280 [get_ports tod_time_gray*]
set_input_delay {*}$tod_outside -min 0 [get_ports tod_time_gray*]

# Scan and test ports
set test_budget [expr {0.3 * $core_period}]
set test_inputs [get_ports {scan_en test_mode scan_in*}]
set_input_delay {*}$core_outside -max $test_budget $test_inputs
set_input_delay {*}$core_outside -min 0 $test_inputs
set_output_delay {*}$core_outside -max $test_budget [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]
