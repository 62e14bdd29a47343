# Fill and final views

source [file join [file dirname [info script]] corners.tcl]
open_corner_stage 7_eco
set report_dir [file join $flow_run reports]
set final_dir [file join $flow_run final]
file mkdir $final_dir

# Write the netlist ahead of the fill, which has no logic
write_verilog [file join $final_dir mdp_parser.v]

# Fill the rows
# Plain fillers of every flavour, so that every row is closed and the
# wells run through.
set fillers {}
foreach vt {R L SL} {
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose

# Check the routing once more with the fill in place
detailed_route -check_only -output_drc [file join $report_dir fill_drc.rpt]

save_layout 8_fill
write_def [file join $final_dir mdp_parser.def]

# Time on extracted wires
# The database and the DEF are written first, since extraction drops the
# router's patches.
extract_parasitics -ext_model_file $kit(rcx_rules)
write_spef [file join $final_dir mdp_parser.spef]
foreach corner {SS FF} {
    read_spef -corner $corner [file join $final_dir mdp_parser.spef]
}
report_stage_timing 8_fill

# Report limits on every net, those that case analysis holds included
foreach port {scan_en test_mode} {
    unset_case_analysis [get_ports $port]
}
report_check_types -max_slew -max_capacitance -violators > [file join $report_dir 8_fill_limits.rpt]
puts "flow: wrote the final views in $final_dir"
