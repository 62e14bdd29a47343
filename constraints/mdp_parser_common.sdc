# Constraints common to both modes

# Clock tree state
# The flow sets ::clock_tree_built to 1 after clock tree synthesis and reads
# this file again, so the clocks are then propagated and the port delays
# below take a reference pin at the mean register arrival.
if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Uncertainty
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Boundary drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM Liberty has a typical corner only, so its delays get 10% either way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# Time bus crossing
set time_capture [get_cells {u_time.capture_gray* u_time.time_valid*}]
set time_first_stage [get_cells {u_time.g_bit*.u_sync_bit.first_stage* u_time.u_sync_valid.first_stage*}]

# Bound the Gray time bits and their valid bit to one core_clk period from
# the tod_clk registers to the first synchronizer stage, so that the bits
# of one sample reach the synchronizers within a cycle of each other.
set_max_delay -ignore_clock_latency $core_period -from $time_capture -to $time_first_stage
# The clocks are asynchronous, so a hold check across the synchronizer means nothing.
set_false_path -hold -from $time_capture -to $time_first_stage

# Reset inputs
set reset_ports [get_ports {core_rst_n tod_rst_n}]

# Both resets are asserted asynchronously at the pins and pass through their
# own synchronizers (or the test bypass), so bound them to one core_clk period.
set_max_delay -ignore_clock_latency $core_period -from $reset_ports
# The reset pins have no clock, so their hold checks are void.
set_false_path -hold -from $reset_ports

# Port budgets count from the mean register clock arrival.
source /opt/signoff/sdc.tcl
