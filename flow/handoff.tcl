# Hand-off views

source [file join [file dirname [info script]] common.tcl]
set handoff_dir $::env(HANDOFF_DIR)
set work_dir [file join $handoff_dir work]
set step $::env(HANDOFF_STEP)
file mkdir $work_dir
read_db [file join $flow_run 8_fill.odb]

proc read_corner {corner sdc} {
    global kit handoff_dir
    foreach lib [concat $kit(libs,$corner) $kit(macro_libs)] {
        read_liberty $lib
    }
    read_spef [file join $handoff_dir mdp_parser.spef]
    read_sdc $sdc
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

switch $step {
    insertion {
        # Measure the mean clock arrival at the registers
        # Macros have their own clock pins on the tree and are left out, as
        # the block's port budgets count from the flip-flops alone.
        set mode $::env(HANDOFF_MODE)
        set corner $::env(HANDOFF_CORNER)
        read_corner $corner [file join $work_dir mdp_parser_${mode}_ideal.sdc]
        set path [file join $work_dir insertion_${mode}_$corner.tcl]
        set channel [open $path.new w]
        foreach clock [all_clocks] {
            set name [get_full_name $clock]
            set early {}
            set late {}
            foreach pin [all_registers -clock_pins -rise_clock $name -edge_triggered] {
                set cell [get_cells -of_objects $pin]
                if {[get_property $cell is_memory] || [get_property $cell is_macro]} continue
                lappend early [get_property $pin arrival_min_rise]
                lappend late [get_property $pin arrival_max_rise]
            }
            if {![llength $early]} {
                error "handoff: $name reaches no register at $corner"
            }
            puts $channel "set insertion($name,$corner,early) [format %.3f [mean $early]]"
            puts $channel "set insertion($name,$corner,late) [format %.3f [mean $late]]"
            puts $channel "set insertion($name,$corner,registers) [llength $early]"
            puts "handoff: $name at $corner in $mode mode, [llength $early] registers, early [format %.2f [mean $early]] ps, late [format %.2f [mean $late]] ps"
        }
        close $channel
        file rename -force $path.new $path
    }
    view {
        # Write the timing view of one mode and corner
        # One corner a session, since with several loaded the fast view gets
        # the slow clock-to-output.
        set mode $::env(HANDOFF_MODE)
        set corner $::env(HANDOFF_CORNER)
        read_corner $corner [file join $work_dir mdp_parser_${mode}_${corner}_views.sdc]
        set path [file join $handoff_dir mdp_parser_${mode}_$corner.lib]
        write_timing_model -library_name mdp_parser_${mode}_$corner $path.new
        file rename -force $path.new $path
        puts "handoff: wrote the $mode timing view at $corner"
    }
    default {
        error "handoff: unknown step $step"
    }
}
