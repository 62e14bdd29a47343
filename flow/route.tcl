# Detailed routing

source [file join [file dirname [info script]] corners.tcl]
open_corner_stage 6_grt
set report_dir [file join $flow_run reports]

# Route and cure antennas
# Keep wires off M1, where router patches over the cells' pins break the
# deck's V0.M1.AUX.3, and reach the pins with vias alone.
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route \
    -bottom_routing_layer M2 \
    -top_routing_layer M7 \
    -output_drc [file join $report_dir route_drc.rpt]

# Check antennas
# ASAP7 has no antenna rules, so this is expected to find nothing.
set antenna_count [check_antennas -report_file [file join $report_dir antenna.rpt]]
puts "flow: $antenna_count antenna violations"

save_layout 7_route
