# Metal-only ECO views

source [file join [file dirname [info script]] common.tcl]
set report_dir [file join $flow_run reports]
set final_dir [file join $flow_run final]
file mkdir $report_dir
set start_time [clock milliseconds]

# Read the final layout with the slow corner's cells
read_lef $kit(tech_lef)
foreach lef [concat $kit(cell_lefs) $kit(macro_lefs)] {
    read_lef $lef
}
read_timing_libraries
read_def [file join $final_dir mdp_parser.def]
read_constraints

# Write the netlist without the fill, as the flow does
set fillers {}
foreach vt {R L SL} {
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
write_verilog -remove_cells $fillers [file join $final_dir mdp_parser.v]

# Check the routing with the router's rules
set drc_path [file join $report_dir final_drc.rpt]
detailed_route -check_only \
    -bottom_routing_layer M2 \
    -top_routing_layer M7 \
    -output_drc $drc_path
set channel [open $drc_path]
set violations [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
puts "metal eco: $violations router violations in the final layout ($drc_path)"
if {$violations} {
    error "metal eco: the final layout has $violations router violations"
}

# Extract the parasitics
extract_parasitics -ext_model_file $kit(rcx_rules)
write_spef [file join $final_dir mdp_parser.spef]

puts "metal eco: views step took [format %.1f [expr {([clock milliseconds] - $start_time) / 1000.0}]] s"
