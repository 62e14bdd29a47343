# Global routing

source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] setup_repair.tcl]
source [file join [file dirname [info script]] reset_repair.tcl]
open_corner_stage 5_cts
set report_dir [file join $flow_run reports]

# Route signals on M2 to M7 and clocks on M4 to M7
# M1 is left to pin access under the rails, and M8 and M9 carry power alone.
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -verbose -congestion_report_file [file join $report_dir congestion.rpt]
estimate_parasitics -global_routing
report_stage_timing 6_grt_first

# Repair on the routed wires
# The shift-mode reset bound is repaired here and not behind the tree.
# Placement estimates read the long nets of the reset branches about
# 150 ps faster than global routes do, and the functional repair here then
# starts from the tree stage's layout as it was.
global_route -start_incremental
repair_all_nets $::env(FLOW_SLEW_MARGIN)
repair_setup_misses $::env(FLOW_SETUP_MARGIN)
repair_reset_bound $::env(FLOW_RESET_MARGIN)
repair_timing -hold -hold_margin $::env(FLOW_HOLD_MARGIN) -setup_margin $::env(FLOW_HOLD_SETUP_MARGIN)
detailed_placement
global_route -end_incremental

check_placement -verbose
check_port_buffers
estimate_parasitics -global_routing
check_antennas -report_file [file join $report_dir antenna_grt.rpt]
report_stage_timing 6_grt
save_layout 6_grt
