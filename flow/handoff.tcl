# Hand-off views

source [file join [file dirname [info script]] common.tcl]
set handoff_dir $::env(HANDOFF_DIR)
set work_dir [file join $handoff_dir work]
set step $::env(HANDOFF_STEP)
file mkdir $work_dir
read_db [file join $flow_run 8_fill.odb]

# Take the timer settings that make the views read as the sign-off does
if {[info exists ::env(HANDOFF_TIMER_HOOK)] && $::env(HANDOFF_TIMER_HOOK) ne ""} {
    source $::env(HANDOFF_TIMER_HOOK)
}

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

        # Measure the bounds that ignore clock latency
        # The timing view checks a reset pin against its clock pin and takes
        # each register's clock arrival off that check, so a bound that
        # ignores clock latency reads late at the top by the difference
        # between the two worst cases below. Data pins of registers alone
        # count, as the view holds no other endpoint.
        foreach port [all_inputs] {
            set name [get_full_name $port]
            if {[llength [get_clocks -quiet $name]]} continue
            set worst [lindex [find_timing_paths -from $port -path_delay max] 0]
            if {$worst eq "" || [get_property $worst startpoint_clock] ne ""} continue
            set ends {}
            foreach end [find_timing_paths -from $port -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
                set clock_pin [get_property $end endpoint_clock_pin]
                if {$clock_pin eq ""} continue
                lappend ends [get_full_name $clock_pin] [get_full_name [get_property $end endpoint_clock]] [get_property $end slack]
            }
            if {![llength $ends]} continue
            set bound_slack {}
            set view_slack {}
            foreach {clock_pin clock slack} $ends {
                set source [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
                set root [lindex [get_pins -of_objects [get_nets $source] -filter "direction == input"] 0]
                set arrival [expr {[get_property [get_pins $clock_pin] arrival_min_rise] - [get_property $root arrival_min_rise]}]
                lappend bound_slack $slack
                lappend view_slack [expr {$slack + $arrival}]
            }
            set offset [expr {[tcl::mathfunc::min {*}$view_slack] - [tcl::mathfunc::min {*}$bound_slack]}]
            puts $channel "set latency_free($name,$corner) [format %.3f $offset]"
            puts "handoff: $name at $corner in $mode mode, bound read [format %.2f $offset] ps late in the view, register endpoints: [llength $bound_slack]"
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
