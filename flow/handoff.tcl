# Hand-off views

source [file join [file dirname [info script]] common.tcl]
set handoff_dir $::env(FLOW_HANDOFF)
set corner $::env(HANDOFF_CORNER)
set final_dir [file join $flow_run final]
file mkdir $handoff_dir
read_db [file join $flow_run 8_fill.odb]
set ::clock_tree_built 1

if {$corner eq "views"} {
    # Write the abstract and the constraints
    foreach lib [concat $kit(libs,SS) $kit(macro_libs)] {
        read_liberty $lib
    }
    read_constraints
    read_spef [file join $final_dir mdp_parser.spef]
    write_abstract_lef -bloat_occupied_layers [file join $handoff_dir mdp_parser.lef]
    write_sdc [file join $handoff_dir mdp_parser.sdc]

    # Drop the boundary drive for the timing views, since the top gives
    # each input its own driver.
    set channel [open [file join $handoff_dir mdp_parser.sdc]]
    set lines [split [read $channel] \n]
    close $channel
    set channel [open [file join $handoff_dir mdp_parser_views.sdc] w]
    foreach line $lines {
        if {![string match set_driving_cell* $line]} {
            puts $channel $line
        }
    }
    close $channel
    puts "flow: wrote the abstract and the constraints in $handoff_dir"
} else {
    # Write the timing view of one corner
    # One corner a session, so that each view keeps its own clock-to-output.
    foreach lib [concat $kit(libs,$corner) $kit(macro_libs)] {
        read_liberty $lib
    }
    read_sdc [file join $handoff_dir mdp_parser_views.sdc]
    source $kit(rc)
    read_spef [file join $final_dir mdp_parser.spef]
    write_timing_model -library_name mdp_parser_$corner [file join $handoff_dir mdp_parser_$corner.lib]
    puts "flow: wrote the $corner timing view in $handoff_dir"
}
