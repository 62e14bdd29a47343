# Metal-only ECO timing estimate

source $::env(FLOW_KIT)
set step $::env(ESTIMATE_STEP)
set def_path $::env(ESTIMATE_DEF)
set spef_path $::env(ESTIMATE_SPEF)
set start_time [clock milliseconds]

proc elapsed {} {
    format %.1f [expr {([clock milliseconds] - $::start_time) / 1000.0}]
}

# Read the layout
read_lef $kit(tech_lef)
foreach lef [concat $kit(cell_lefs) $kit(macro_lefs)] {
    read_lef $lef
}

switch $step {
    extract {
        # Extract as the sign-off does
        # This step runs in OpenROAD. The router's own extraction, without
        # the cut resistance below, read the rehearsal's worst setup 29 ps
        # worse than the sign-off.
        read_def $def_path
        set channel [open $kit(rc)]
        set rc_text [read $channel]
        close $channel
        set cuts 0
        foreach {line layer kohms} [regexp -all -inline -line {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $rc_text] {
            [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kohms * 1000.0}]
            incr cuts
        }
        if {$cuts == 0} {
            error "estimate: no via resistance in $kit(rc)"
        }
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $kit(rcx_rules)
        write_spef $spef_path.new
        file rename -force $spef_path.new $spef_path
        puts "estimate: extracted $def_path in [elapsed] s"
    }
    time {
        set mode $::env(ESTIMATE_MODE)
        set corner $::env(ESTIMATE_CORNER)
        set out_path $::env(ESTIMATE_OUT)

        # Load one corner only
        # With several corners loaded the fast corner takes the slow
        # clock-to-output, as in the hand-off views.
        foreach lib [concat $kit(libs,$corner) $kit(macro_libs)] {
            read_liberty $lib
        }
        read_def $def_path
        if {[info exists ::env(HANDOFF_TIMER_HOOK)] && $::env(HANDOFF_TIMER_HOOK) ne ""} {
            source $::env(HANDOFF_TIMER_HOOK)
        }

        # Read the parasitics before the constraints, since the port delays
        # take their reference pin from the clock arrivals. Read them again
        # after, because a load set after the parasitics is otherwise
        # timed wrongly.
        read_spef $spef_path
        set ::clock_tree_built 1
        read_sdc [file join constraints mdp_parser_$mode.sdc]
        read_spef $spef_path

        set channel [open $out_path.new w]
        proc emit {args} {
            puts $::channel [join $args \t]
        }
        emit session $mode $corner $def_path $spef_path

        # Record every endpoint's worst slack
        # Setup is timed at SS and hold at FF.
        set side [expr {$corner eq "FF" ? "min" : "max"}]
        set check [expr {$side eq "max" ? "setup" : "hold"}]
        set worst [sta::worst_slack -$side]
        emit worst $check [format %.2f $worst]
        set count 0
        foreach path [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1] {
            emit endpoint $check [get_full_name [get_property $path endpoint]] \
                [format %.2f [get_property $path slack]] [get_full_name [get_property $path startpoint]]
            incr count
        }
        if {$count == 0} {
            error "estimate: no $check paths in $mode mode at $corner"
        }
        puts "estimate: $mode $corner $check worst [format %.1f $worst] ps over $count endpoints"

        # Record the slew and load violations with their nets
        if {$corner ne "FF"} {
            foreach kind {max_slew max_capacitance} {
                with_output_to_variable text {
                    report_check_types -$kind -violators -digits 6 -no_line_splits
                }
                set violations 0
                foreach line [split $text \n] {
                    if {[regexp {^\s*$|^max (slew|capacitance)$|^Pin\s+Limit|^-+$} $line]} continue
                    if {![regexp {^(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+\(VIOLATED\)$} $line -> pin limit value slack]} {
                        error "estimate: unread line of the $kind report: $line"
                    }
                    set net [get_nets -quiet -of_objects [get_pins $pin]]
                    emit [string map {max_ {}} $kind] $pin [get_full_name $net] $limit $value
                    incr violations
                }
                puts "estimate: $mode $corner $violations [string map {max_ {}} $kind] violations"
            }
        }

        # Record the endpoints behind each touched net
        if {[info exists ::env(ESTIMATE_TOUCHED)] && $::env(ESTIMATE_TOUCHED) ne ""} {
            set channel_in [open $::env(ESTIMATE_TOUCHED)]
            set names [split [string trim [read $channel_in]] \n]
            close $channel_in
            foreach name $names {
                set net [get_nets -quiet [string map {[ \\[ ] \\]} $name]]
                if {[llength $net] != 1} {
                    error "estimate: touched net $name is not in $def_path"
                }
                set drivers [concat [get_pins -quiet -of_objects $net -filter "direction == output"] \
                    [get_ports -quiet -of_objects $net -filter "direction == input"]]
                set ends [expr {[llength $drivers] ? [get_fanout -from $drivers -endpoints_only -flat] : {}}]
                emit touched $name [llength $ends] {*}[lmap pin $ends { get_full_name $pin }]
            }
            puts "estimate: endpoints of [llength $names] touched nets recorded"
        }

        emit done [elapsed]
        close $channel
        file rename -force $out_path.new $out_path
        puts "estimate: timed $mode mode at $corner in [elapsed] s"
    }
    default {
        error "estimate: unknown step $step"
    }
}
