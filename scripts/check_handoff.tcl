# Hand-off read-back

package require json

set handoff_dir $::env(HANDOFF_DIR)
set part $::env(CHECK_PART)
set root [file normalize [file join [file dirname [info script]] ..]]
source $::env(FLOW_KIT)
set failures 0
set margin_ps 2.0

proc fail {message} {
    puts "FAIL: $message"
    incr ::failures
}

proc note {message} {
    puts "check: $message"
}

proc read_text {path} {
    if {![file exists $path]} {
        error "missing $path"
    }
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

proc ps {seconds} {
    expr {$seconds * 1e12}
}

# Ports of the hand-off netlist, one name a bit
proc netlist_ports {path} {
    set text [read_text $path]
    set after [string range $text [string first ");" $text] end]
    set ports {}
    foreach {line direction range high low name} [regexp -all -inline -line {^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?([\w$]+)\s*;} $after] {
        if {$range eq ""} {
            dict set ports $name $direction
        } else {
            for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
                dict set ports "$name\[$bit\]" $direction
            }
        }
    }
    if {![dict size $ports]} {
        error "no ports found in $path"
    }
    return $ports
}

# Key of a constraint command without its objects and variables
proc constraint_key {line} {
    set text $line
    while {[regsub -all {\[[^\[\]]*\]} $text "" text]} {}
    regsub -all {\{\*\}\$\w+|\$\w+} $text "" text
    regsub -all {\s+} [string trim $text] " " text
    set words {}
    foreach word [split $text " "] {
        if {[string is double -strict $word]} {
            set word [expr {double($word)}]
        }
        lappend words $word
    }
    join $words " "
}

set bound_note {^# (-?[\d.]+) ps from (\S+), less what the timing view reads late at (\w+) \((-?[\d.]+) ps\)$}

set kept_commands {
    create_clock set_case_analysis set_clock_uncertainty set_driving_cell set_load
    set_timing_derate set_max_delay set_min_delay set_false_path set_multicycle_path
    set_clock_groups set_disable_timing set_max_transition set_max_fanout
}
set exception_commands {
    set_case_analysis set_clock_uncertainty set_timing_derate set_max_delay set_min_delay
    set_false_path set_multicycle_path set_clock_groups set_disable_timing
}

proc command_lines {text commands} {
    set found {}
    set number 0
    foreach line [split $text \n] {
        incr number
        set line [string trim $line]
        if {[lindex [split $line " "] 0] in $commands} {
            lappend found $number $line
        }
    }
    return $found
}

# Compare the hand-off SDC with the constraints it was made from
proc check_sdc_text {label mode sdc_path} {
    global root kept_commands exception_commands bound_note
    set text [read_text $sdc_path]
    set lines [split $text \n]

    # Check that the file needs no helper
    foreach word {source at_mean_arrival mean_clock_arrival -reference_pin /opt/signoff} {
        if {[string first $word [regsub -all -line {^\s*#.*$} $text ""]] >= 0} {
            fail "$label: the hand-off SDC uses '$word', which a plain timing session lacks"
        }
    }

    # Collect the constraint files of the mode
    set constraint_dir [file join $root constraints]
    set files [list [file join $constraint_dir mdp_parser_$mode.sdc]]
    foreach {line name} [regexp -all -inline -line {^\s*source\s.*?(\w+\.sdc)} [read_text [lindex $files 0]]] {
        lappend files [file join $constraint_dir $name]
    }

    # Count each command by its key
    # A bound given for each port under a note counts once, with the value
    # that the note names.
    # Numbers set by name in the constraint files (the core_clk period)
    # stand in for their names, as the hand-off SDC writes them out.
    set values {}
    foreach path $files {
        foreach {line name value} [regexp -all -inline -line {^\s*set\s+(\w+)\s+(-?[\d.]+)\s*$} [read_text $path]] {
            dict set values "\$$name" $value
        }
    }
    set expected {}
    foreach path $files {
        foreach {number line} [command_lines [read_text $path] $kept_commands] {
            dict incr expected [constraint_key [string map $values $line]]
        }
    }
    set found {}
    set moved {}
    foreach {number line} [command_lines $text $kept_commands] {
        if {[regexp $bound_note [lindex $lines $number-2] -> budget]} {
            regsub -- {-ignore_clock_latency \S+} $line "-ignore_clock_latency $budget" line
            dict set moved [constraint_key $line] 1
        } else {
            dict incr found [constraint_key $line]
        }
    }
    foreach key [dict keys $moved] {
        dict incr found $key
    }
    set count 0
    dict for {key times} $expected {
        incr count $times
        set have [expr {[dict exists $found $key] ? [dict get $found $key] : 0}]
        if {$have != $times} {
            fail "$label: the constraints hold $times of '$key', the hand-off SDC $have"
        }
    }
    dict for {key times} $found {
        if {![dict exists $expected $key]} {
            fail "$label: the hand-off SDC holds '$key', which the constraints lack"
        }
    }
    note "$label: $count constraint commands of [llength $files] files compared with the hand-off SDC"

    # Check the number of port delays
    set budgets 0
    foreach path $files {
        incr budgets [expr {[llength [command_lines [read_text $path] {set_input_delay set_output_delay}]] / 2}]
    }
    set delays [expr {[llength [command_lines $text {set_input_delay set_output_delay}]] / 2}]
    if {$delays != $budgets} {
        fail "$label: the constraints give $budgets port delays, the hand-off SDC $delays"
    }

    # Check that each exception has its comment
    foreach {number line} [command_lines $text $exception_commands] {
        set command [lindex [split $line " "] 0]
        set at [expr {$number - 2}]
        while {$at >= 0 && [lindex [split [string trim [lindex $lines $at]] " "] 0] eq $command} {
            incr at -1
        }
        if {[string index [string trim [lindex $lines $at]] 0] ne "#"} {
            fail "$label: line $number of the hand-off SDC has no comment: $line"
        }
    }
}

# Insertion table and port delays of the hand-off SDC
proc read_port_delays {sdc_path} {
    set lines [split [read_text $sdc_path] \n]
    set table {}
    set delays {}
    set bounds {}
    for {set at 0} {$at < [llength $lines]} {incr at} {
        set line [lindex $lines $at]
        if {[regexp {^#\s+(\w+)\s+(SS|TT|FF)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(\d+)$} $line -> clock corner early late registers]} {
            dict set table $clock,$corner,early $early
            dict set table $clock,$corner,late $late
        }
        if {[regexp {^# (-?[\d.]+) ps (after|before) the mean (\w+) arrival, (early|late) at (\w+) \((-?[\d.]+) ps\)$} $line -> budget way clock edge corner arrival]} {
            set next [lindex $lines $at+1]
            if {![regexp {^(set_input_delay|set_output_delay) -clock (\w+) -(max|min) (-?[\d.]+) (.*)$} $next -> command delay_clock side value objects]} {
                error "no port delay under: $line"
            }
            lappend delays [dict create command $command clock $clock side $side value $value objects $objects \
                budget $budget edge $edge corner $corner arrival $arrival line $next]
        }
        if {[regexp $::bound_note $line -> budget port corner offset]} {
            set next [lindex $lines $at+1]
            if {![regexp {^set_max_delay -ignore_clock_latency (-?[\d.]+) -from \[get_ports (\S+)\]$} $next -> value name] || $name ne $port} {
                error "no bound of $port under: $line"
            }
            lappend bounds [dict create port $port budget $budget corner $corner offset $offset value $value line $next]
        }
    }
    list $table $delays $bounds
}

# Ports of a timing view, each with its direction and bus range
proc view_ports {path} {
    set text [read_text $path]
    set ranges {}
    foreach {all name from to} [regexp -all -inline {type\s*\(\s*"?(\w+)"?\s*\)\s*\{[^\}]*?bit_from\s*:\s*(\d+)\s*;\s*bit_to\s*:\s*(\d+)\s*;} $text] {
        dict set ranges $name "\[$from:$to\]"
    }
    set ports {}
    foreach {all name direction} [regexp -all -inline {\n\s*pin\s*\(\s*"?(\w+)"?\s*\)\s*\{\s*direction\s*:\s*(\w+)\s*;} $text] {
        lappend ports $name $direction ""
    }
    foreach {all name type direction} [regexp -all -inline {bus\s*\(\s*"?(\w+)"?\s*\)\s*\{\s*bus_type\s*:\s*"?(\w+)"?\s*;\s*direction\s*:\s*(\w+)\s*;} $text] {
        if {![dict exists $ranges $type]} {
            error "$path: bus $name has no type $type"
        }
        lappend ports $name $direction [dict get $ranges $type]
    }
    if {![llength $ports]} {
        error "no ports found in $path"
    }
    return $ports
}

# Netlist of a top that holds the block alone, wired to ports of its names
proc write_top {ports path} {
    set names {}
    set declarations {}
    set connections {}
    foreach {name direction range} $ports {
        lappend names $name
        lappend declarations "  $direction $range $name;"
        lappend connections ".$name\($name\)"
    }
    set channel [open $path w]
    puts $channel "module mdp_parser_top ([join $names {, }]);"
    puts $channel [join $declarations \n]
    puts $channel "  mdp_parser block ([join $connections {, }]);"
    puts $channel "endmodule"
    close $channel
}

# Worst slack of the paths that a query finds, in the kit's unit (ps)
proc worst_of {args} {
    set slacks {}
    foreach end [find_timing_paths {*}$args] {
        lappend slacks [get_property $end slack]
    }
    if {![llength $slacks]} {
        return ""
    }
    tcl::mathfunc::min {*}$slacks
}

# Slack item of the sign-off report: figure in ps, start and end of its path
proc signoff_item {report name} {
    foreach item [dict get $report checks slack items] {
        if {[dict get $item name] ne $name} continue
        if {![regexp {^(-?[\d.]+) ns .*, (\S+) to (\S+)$} [dict get $item text] -> figure start end]} {
            error "cannot read the sign-off item $name: [dict get $item text]"
        }
        return [list [expr {$figure * 1000.0}] $start $end]
    }
    return {}
}

# Read the timing libraries of a corner
# The ICG of the kit has a condition on its clock arc that the timer reads
# as false once scan_en holds SE at 1, which leaves the gated registers
# unclocked in shift mode. Read a copy of such a library without that
# condition.
proc read_corner_libraries {corner work_dir} {
    global kit
    set condition {when : "(ENA) + (!ENA * SE)";}
    foreach lib [concat $kit(libs,$corner) $kit(macro_libs)] {
        set channel [open $lib rb]
        set data [read $channel]
        close $channel
        if {[string match *.gz $lib]} {
            set data [zlib gunzip $data]
        }
        if {[string first $condition $data] < 0} {
            read_liberty $lib
            continue
        }
        set copy [file join $work_dir [file rootname [file tail [string map {.gz {}} $lib]]].lib]
        set channel [open $copy wb]
        puts -nonewline $channel [string map [list $condition ""] $data]
        close $channel
        read_liberty $copy
    }
}

switch $part {
    timing {
        set mode $::env(CHECK_MODE)
        set corner $::env(CHECK_CORNER)
        set label "$mode at $corner"
        set work_dir [file join $handoff_dir work check_$mode\_$corner]
        file mkdir $work_dir
        set sdc_path [file join $handoff_dir mdp_parser_${mode}_$corner.sdc]
        set view_path [file join $handoff_dir mdp_parser_${mode}_$corner.lib]
        note "$label: reading the abstract, the timing view and the constraints, without the netlist"

        # Read the views as the top does
        # The kit's cells serve the boundary drive of the constraints alone.
        read_lef $kit(tech_lef)
        read_lef [file join $handoff_dir mdp_parser.lef]
        foreach lib $kit(libs,$corner) {
            read_liberty $lib
        }
        read_liberty $view_path
        set ports [view_ports $view_path]
        set top_path [file join $work_dir mdp_parser_top.v]
        write_top $ports $top_path
        read_verilog $top_path
        link_design mdp_parser_top
        note "$label: [expr {[llength $ports] / 3}] ports of the timing view wired to a top of their own"

        check_sdc_text $label $mode $sdc_path

        # Check each port delay and bound against its budget
        lassign [read_port_delays $sdc_path] table delays bounds
        if {![llength $delays]} {
            fail "$label: no port delay with its budget in the hand-off SDC"
        }
        set table_corners [lsort -unique [lmap key [dict keys $table] { lindex [split $key ,] 1 }]]
        if {$table_corners ne $corner} {
            fail "$label: the insertion table of the hand-off SDC is of $table_corners"
        }
        foreach delay $delays {
            if {[dict get $delay corner] ne $corner} {
                fail "$label: [dict get $delay line] takes the insertion at [dict get $delay corner]"
            }
            set sign [expr {[dict get $delay command] eq "set_input_delay" ? 1 : -1}]
            set key [dict get $delay clock],[dict get $delay corner],[dict get $delay edge]
            if {![dict exists $table $key]} {
                fail "$label: the insertion table lacks $key"
                continue
            }
            # The header's insertion and the delay are each written to
            # 0.01 ps, so the two can differ by one unit of that digit.
            set want [expr {[dict get $delay budget] + $sign * [dict get $table $key]}]
            if {abs($want - [dict get $delay value]) > 0.0101} {
                fail "$label: [dict get $delay line] does not add up to its budget and insertion ($want)"
            }
        }
        foreach bound $bounds {
            if {[dict get $bound corner] ne $corner} {
                fail "$label: [dict get $bound line] is moved for [dict get $bound corner]"
            }
            set want [expr {[dict get $bound budget] - [dict get $bound offset]}]
            if {abs($want - [dict get $bound value]) > 0.0101} {
                fail "$label: [dict get $bound line] does not add up to its bound and offset ($want)"
            }
        }
        note "$label: [llength $delays] port delays and [llength $bounds] port bounds add up"

        read_sdc $sdc_path

        # Match the ports and clocks that the SDC names
        # Cells and pins inside the block match nothing here: the timing view
        # holds their exceptions already.
        set queries [lsort -unique [regexp -all -inline {\[get_\w+ [^\]]*\]} [read_text $sdc_path]]]
        set inside 0
        foreach query $queries {
            if {![regexp {^\[get_(ports|clocks) } $query]} {
                incr inside
                continue
            }
            if {![llength [uplevel #0 [list subst $query]]]} {
                fail "$label: $query matches nothing"
            }
        }
        note "$label: [expr {[llength $queries] - $inside}] port and clock queries of the SDC match, $inside name objects inside the block"

        # Time as read
        set report [json::json2dict [read_text $::env(SIGNOFF_REPORT)]]
        set figures [dict get $report figures]
        set worst(max) [ps [sta::worst_slack_cmd max]]
        set worst(min) [ps [sta::worst_slack_cmd min]]

        # Compare with the sign-off
        # A path that starts or ends at a port is compared with the same
        # port's paths in the views. The views hold no path inside the block,
        # so where the sign-off's worst path lies there they must read no
        # worse than it.
        foreach {side word} {max setup min hold} {
            set name ${word}_slack_${mode}_${corner}_ns
            if {![dict exists $figures $name]} {
                fail "$label: the sign-off report has no $name"
                continue
            }
            set signoff [expr {[dict get $figures $name] * 1000.0}]
            set item [signoff_item $report $word/$mode/$corner]
            lassign [lrange $item 1 2] start end
            if {[llength $item] && [string first / $start] < 0} {
                set basis "from $start"
                set compared [worst_of -from [get_ports $start] -path_delay $side]
            } elseif {[llength $item] && [string first / $end] < 0} {
                set basis "to $end"
                set compared [worst_of -to [get_ports $end] -path_delay $side]
            } else {
                set basis "inside the block"
                set compared $worst($side)
            }
            set difference [expr {$compared - $signoff}]
            puts [format "check: %-5s %s %-5s views %8.2f ps (worst %8.2f ps), sign-off %8.2f ps %s, difference %6.2f ps" \
                $mode $corner $word $compared $worst($side) $signoff $basis $difference]
            if {$basis ne "inside the block" && abs($difference) > $margin_ps} {
                fail "$label: $word [format %.2f $compared] ps $basis against the sign-off's [format %.2f $signoff] ps"
            }
            if {$worst($side) < $signoff - $margin_ps} {
                fail "$label: $word WNS [format %.2f $worst($side)] ps in the views, below the sign-off's [format %.2f $signoff] ps"
            }
        }

        # Compare the outputs with the sign-off
        foreach {side word} {max output_setup min output_hold} {
            set item [signoff_item $report $word/$mode/$corner]
            if {![llength $item]} {
                fail "$label: the sign-off report has no $word/$mode/$corner"
                continue
            }
            lassign $item signoff start end
            set compared [worst_of -to [all_outputs] -path_delay $side]
            set found [lindex [find_timing_paths -to [all_outputs] -path_delay $side] 0]
            set at [get_full_name [get_property $found endpoint]]
            set difference [expr {$compared - $signoff}]
            puts [format "check: %-5s %s %-12s views %8.2f ps at %s, sign-off %8.2f ps at %s, difference %6.2f ps" \
                $mode $corner $word $compared $at $signoff $end $difference]
            if {abs($difference) > $margin_ps} {
                fail "$label: $word [format %.2f $compared] ps at $at against the sign-off's [format %.2f $signoff] ps at $end"
            }
        }
    }

    flat {
        set mode $::env(CHECK_MODE)
        set corner $::env(CHECK_CORNER)
        set label "$mode at $corner"
        set work_dir [file join $handoff_dir work check_flat_$mode\_$corner]
        file mkdir $work_dir
        set netlist_path [file join $handoff_dir mdp_parser.v]
        set spef_path [file join $handoff_dir mdp_parser.spef]
        set sdc_path [file join $handoff_dir mdp_parser_${mode}_$corner.sdc]
        note "$label: timing the hand-off netlist flat with its parasitics and constraints"

        set missing 0
        foreach path [list $netlist_path $spef_path $sdc_path $::env(SIGNOFF_REPORT)] {
            if {![file exists $path]} {
                fail "$label: missing $path"
                incr missing
            }
        }
        if {$missing} {
            puts "check: $failures failures"
            exit 1
        }

        # Give each reset pin its own bound again
        # The hand-off SDC moves each bound without clock latency for the
        # timing view and names the bound itself in the note above it. Flat
        # timing takes that bound, as the block's own constraints give it.
        if {[catch { read_port_delays $sdc_path } result]} {
            fail "$label: cannot read the hand-off SDC: $result"
            set bounds {}
        } else {
            lassign $result table delays bounds
        }
        if {![llength $bounds]} {
            fail "$label: the hand-off SDC gives no reset bound with its note"
        }
        set flat_lines {}
        foreach line [split [read_text $sdc_path] \n] {
            foreach bound $bounds {
                if {$line eq [dict get $bound line]} {
                    regsub -- {-ignore_clock_latency \S+} $line "-ignore_clock_latency [dict get $bound budget]" line
                    note "$label: [dict get $bound port] bounded to [dict get $bound budget] ps, not the view's [dict get $bound value] ps"
                }
            }
            lappend flat_lines $line
        }
        set flat_sdc [file join $work_dir mdp_parser_${mode}_${corner}_flat.sdc]
        set channel [open $flat_sdc w]
        puts $channel [join $flat_lines \n]
        close $channel

        # Read the block as the sign-off times it
        # The corner's libraries, the SRAM's view, propagated clocks from the
        # SDC, its derates, on-chip variation and the recovery and gating
        # checks, with the parasitics read once the loads are set.
        if {[catch {
            read_lef $kit(tech_lef)
            foreach lef [concat $kit(cell_lefs) $kit(macro_lefs)] {
                read_lef $lef
            }
            read_corner_libraries $corner $work_dir
            read_verilog $netlist_path
            link_design mdp_parser
            read_sdc $flat_sdc
            set_operating_conditions -analysis_type on_chip_variation
            set ::sta_recovery_removal_checks_enabled 1
            set ::sta_gated_clock_checks_enabled 1
            read_spef $spef_path
        } message]} {
            fail "$label: the netlist session did not read: $message"
            puts "check: $failures failures"
            exit 1
        }

        # Compare the setup and hold WNS with the sign-off
        set report [json::json2dict [read_text $::env(SIGNOFF_REPORT)]]
        set figures [dict get $report figures]
        foreach {side word} {max setup min hold} {
            set name ${word}_slack_${mode}_${corner}_ns
            if {![dict exists $figures $name]} {
                fail "$label: the sign-off report has no $name"
                continue
            }
            set signoff [expr {[dict get $figures $name] * 1000.0}]
            if {[catch { signoff_item $report $word/$mode/$corner } item] || ![llength $item]} {
                fail "$label: no readable sign-off item $word/$mode/$corner: $item"
                set item {{} ? ?}
            }
            lassign $item - signoff_start signoff_end
            set worst [ps [sta::worst_slack_cmd $side]]
            set path [lindex [find_timing_paths -path_delay $side -sort_by_slack] 0]
            set start [get_full_name [get_property $path startpoint]]
            set end [get_full_name [get_property $path endpoint]]
            set difference [expr {$worst - $signoff}]
            puts [format "check: %-5s %s %-5s netlist %8.2f ps, sign-off %8.2f ps, difference %6.2f ps" \
                $mode $corner $word $worst $signoff $difference]
            puts "check:   netlist path $start to $end"
            puts "check:   sign-off path $signoff_start to $signoff_end"
            if {abs($difference) > $margin_ps} {
                fail "$label: flat $word WNS [format %.2f $worst] ps from the hand-off netlist against the sign-off's [format %.2f $signoff] ps"
            }
        }
    }

    netlist {
        set mode $::env(CHECK_MODE)
        set work_dir [file join $handoff_dir work check_$mode]
        file mkdir $work_dir
        note "$mode: reading the hand-off netlist and parasitics at SS"

        read_lef $kit(tech_lef)
        foreach lef [concat $kit(cell_lefs) $kit(macro_lefs)] {
            read_lef $lef
        }
        read_corner_libraries SS $work_dir
        read_verilog [file join $handoff_dir mdp_parser.v]
        link_design mdp_parser
        read_spef [file join $handoff_dir mdp_parser.spef]

        # Check that every driver with a load has parasitics
        # Drivers without a load (unread SRAM bits, spare tie outputs) have
        # no wire and need none.
        with_output_to_variable text { report_parasitic_annotation -report_unannotated }
        if {![regexp {Found (\d+) unannotated drivers\.?\n(.*)Found (\d+) partially unannotated} $text -> bare listed partial]} {
            fail "$mode: cannot read the parasitic annotation report"
            set bare -1
            set listed ""
        } elseif {$partial > 0} {
            fail "$mode: $partial drivers are partly annotated"
        }
        set loaded_bare 0
        foreach line [split $listed \n] {
            set name [string trim $line]
            if {$name eq ""} continue
            set net [get_nets -quiet -of_objects [get_pins $name]]
            if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
                fail "$mode: driver $name has loads and no parasitics"
                incr loaded_bare
            }
        }
        note "$mode: parasitics read, $bare drivers unannotated, $loaded_bare of them with loads"

        # Check the scan chain file against the netlist
        set names {}
        foreach cell [get_cells *] {
            dict set names [get_full_name $cell] 1
        }
        set listed 0
        foreach line [split [read_text [file join $handoff_dir mdp_parser_scan_chains.txt]] \n] {
            if {![regexp {^\s+(?:lockup\s+)?(\S+)\s} $line -> name]} continue
            set name [string map {\\[ [ \\] ]} $name]
            incr listed
            if {![dict exists $names $name]} {
                fail "$mode: the chain file names $name, which the netlist lacks"
            }
        }
        if {!$listed} {
            fail "$mode: the chain file lists no cell"
        }
        note "$mode: $listed cells of the chain file found in the netlist"

        # Match every object that the SDC of each corner names
        foreach corner {SS TT FF} {
            set sdc_path [file join $handoff_dir mdp_parser_${mode}_$corner.sdc]
            set queries [lsort -unique [regexp -all -inline {\[get_\w+ [^\]]*\]} [read_text $sdc_path]]]
            foreach query $queries {
                if {![llength [uplevel #0 [list subst $query]]]} {
                    fail "$mode at $corner: $query matches nothing in the netlist"
                }
            }
            note "$mode at $corner: [llength $queries] object queries of the SDC match in the netlist"
        }
        set sdc_path [file join $handoff_dir mdp_parser_${mode}_SS.sdc]
        read_sdc $sdc_path

        # Check that no port path passes an exception that the views leave out
        # The timing views drop exceptions given with -through or -to, which
        # is harmless only while such an exception meets no port path.
        foreach {number line} [command_lines [read_text $sdc_path] {set_max_delay set_min_delay set_false_path set_multicycle_path}] {
            if {![regexp -- {-through|-to} $line]} continue
            set options {}
            foreach flag {from through to} {
                if {[regexp -- "-$flag (\\\[\[^\\\]\]*\\\])" $line -> objects]} {
                    dict set options $flag $objects
                }
            }
            set searches {}
            foreach {flag ports} {from {[all_inputs]} to {[all_outputs]}} {
                if {![dict exists $options $flag]} {
                    lappend searches [dict replace $options $flag $ports]
                } elseif {[regexp {get_ports|all_inputs|all_outputs} [dict get $options $flag]]} {
                    lappend searches $options
                }
            }
            set found 0
            foreach search $searches {
                set words {}
                dict for {flag objects} $search {
                    lappend words -$flag [uplevel #0 [list subst $objects]]
                }
                incr found [llength [find_timing_paths {*}$words -path_delay min_max -unconstrained -group_path_count 10]]
            }
            if {$found} {
                fail "$mode: port paths pass an exception that the timing views leave out: $line"
            }
        }
        note "$mode: no port path passes an exception given with -through or -to"

        # Find port paths through the SRAMs
        set macro_pins [get_pins -of_objects [get_cells -filter "ref_name == fakeram_256x64" *]]
        set through {}
        foreach words [list [list -from [all_inputs] -through $macro_pins] [list -through $macro_pins -to [all_outputs]]] {
            foreach end [find_timing_paths {*}$words -path_delay min_max -group_path_count 100000 -endpoint_path_count 1] {
                dict set through [get_full_name [get_property $end startpoint]] 1
            }
        }
        if {[dict size $through]} {
            note "$mode: port paths through the SRAMs, which rest on their typical model, start at [lsort [dict keys $through]]"
        } else {
            note "$mode: no port path passes the SRAMs"
        }
    }

    views {
        # Check that the sign-off judged this layout
        set report [json::json2dict [read_text $::env(SIGNOFF_REPORT)]]
        set def_path [file normalize $::env(CHECK_DEF)]
        set recorded ""
        dict for {path hash} [dict get $report inputs] {
            if {[string match *final/mdp_parser.def $path]} {
                set recorded $hash
            }
        }
        set hash [lindex [exec sha256sum $def_path] 0]
        if {$recorded ne $hash} {
            fail "views: the sign-off report is of another layout than $def_path, so its figures cannot be compared"
        } else {
            note "views: the sign-off report is of this layout ([string range $hash 0 11])"
        }

        set ports [netlist_ports [file join $handoff_dir mdp_parser.v]]
        note "views: [dict size $ports] ports in the hand-off netlist"
        set signal_layers {M1 M2 M3 M4 M5 M6 M7}
        set supply_layer M9

        # Read the abstract
        read_lef $kit(tech_lef)
        read_lef [file join $handoff_dir mdp_parser.lef]
        set master [[ord::get_db] findMaster mdp_parser]
        if {$master eq "NULL"} {
            error "the abstract has no macro mdp_parser"
        }
        set units [[ord::get_db_tech] getDbUnitsPerMicron]
        set width [$master getWidth]
        set height [$master getHeight]
        set pins {}
        set sides {west 0 east 0}
        foreach mterm [$master getMTerms] {
            set name [$mterm getName]
            set layers {}
            set edges {}
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    lappend layers [[$box getTechLayer] getName]
                    if {[$box xMin] == 0} { lappend edges west }
                    if {[$box xMax] == $width} { lappend edges east }
                    if {[$box yMin] == 0 || [$box yMax] == $height} { lappend edges long }
                }
            }
            set layers [lsort -unique $layers]
            set edges [lsort -unique $edges]
            if {[$mterm getSigType] in {POWER GROUND}} {
                if {$layers ne $supply_layer} {
                    fail "views: supply pin $name lies on $layers, not $supply_layer"
                }
                dict set pins $name supply
                continue
            }
            dict set pins $name signal
            if {![dict exists $ports $name]} {
                fail "views: the abstract has pin $name, which the netlist lacks"
            }
            foreach layer $layers {
                if {$layer ni $signal_layers} {
                    fail "views: pin $name lies on $layer"
                }
            }
            if {[llength $edges] != 1 || $edges eq "long"} {
                fail "views: pin $name is not on one short edge ($edges)"
            } else {
                dict incr sides $edges
            }
        }
        foreach name [dict keys $ports] {
            if {![dict exists $pins $name]} {
                fail "views: port $name has no pin in the abstract"
            }
        }
        foreach name {VDD VSS} {
            if {![dict exists $pins $name]} {
                fail "views: the abstract has no supply pin $name"
            }
        }
        note "views: abstract [expr {double($width) / $units}] by [expr {double($height) / $units}] um, [dict get $sides west] pins on the west edge, [dict get $sides east] on the east edge"

        # Check the obstructions
        set covered {}
        foreach box [$master getObstructions] {
            if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $width && [$box yMax] >= $height} {
                lappend covered [[$box getTechLayer] getName]
            }
        }
        foreach layer $signal_layers {
            if {$layer ni $covered} {
                fail "views: the abstract leaves $layer open over the block"
            }
        }
        note "views: obstructions over [lsort -unique $covered]"

        # Read the timing views
        set insertion {}
        foreach mode {func shift} {
            foreach corner {SS TT FF} {
                set sdc_path [file join $handoff_dir mdp_parser_${mode}_$corner.sdc]
                if {![file exists $sdc_path]} {
                    fail "views: missing $sdc_path"
                    continue
                }
                set sdc_text [read_text $sdc_path]
                set held {}
                foreach {line objects} [regexp -all -inline -line {^set_case_analysis \S+ \[get_ports (.*)\]$} $sdc_text] {
                    lappend held {*}[string trim $objects "{}"]
                }
                set no_hold {}
                foreach {line objects} [regexp -all -inline -line {^set_false_path -hold -from \[get_ports (.*)\]$} $sdc_text] {
                    lappend no_hold {*}[string trim $objects "{}"]
                }
                set library mdp_parser_${mode}_$corner
                set path [file join $handoff_dir $library.lib]
                if {![file exists $path]} {
                    fail "views: missing $path"
                    continue
                }
                read_liberty $path
                set cell [get_lib_cells -quiet $library/mdp_parser]
                if {![llength $cell]} {
                    fail "views: $library has no cell mdp_parser"
                    continue
                }

                # Compare the pins with the netlist
                set names [lmap pin [get_lib_pins $library/mdp_parser/*] { get_property $pin name }]
                set bits {}
                foreach name $names {
                    if {[lsearch -glob $names "$name\\\[*"] < 0} {
                        dict set bits $name 1
                    }
                }
                foreach name [dict keys $ports] {
                    if {![dict exists $bits $name]} {
                        fail "views: $library has no pin $name"
                    }
                }
                foreach name [dict keys $bits] {
                    if {![dict exists $ports $name] && $name ni {VDD VSS}} {
                        fail "views: $library has pin $name, which the netlist lacks"
                    }
                }

                # Count the arcs by the pin they constrain or drive
                set roles {}
                foreach arcs [$cell timing_arc_sets] {
                    set role [$arcs role]
                    dict set roles $role [[$arcs to] name] 1
                }
                foreach role {setup hold {Reg Clk to Q} {max clock tree path} {min clock tree path}} {
                    if {![dict exists $roles $role]} {
                        dict set roles $role {}
                    }
                }
                set clocks {}
                foreach {line name} [regexp -all -inline -line {^create_clock .*\[get_ports (\S+)\]$} $sdc_text] {
                    lappend clocks $name
                }
                dict for {name direction} $ports {
                    if {$name in $clocks} {
                        if {![dict exists $roles {max clock tree path} $name] || ![dict exists $roles {min clock tree path} $name]} {
                            fail "views: $library gives clock $name no insertion delay"
                        }
                    } elseif {$direction eq "output"} {
                        if {![dict exists $roles {Reg Clk to Q} $name]} {
                            fail "views: $library gives output $name no clock-to-output arc"
                        }
                    } elseif {$name ni $held} {
                        if {![dict exists $roles setup $name]} {
                            fail "views: $library gives input $name no setup arc"
                        }
                        if {$name ni $no_hold && ![dict exists $roles hold $name]} {
                            fail "views: $library gives input $name no hold arc"
                        }
                    }
                }

                # Report the insertion delay at the smallest input slew
                set text [read_text $path]
                set summary {}
                foreach clock $clocks {
                    set at [string first "pin(\"$clock\")" $text]
                    set values {}
                    foreach type {min_clock_tree_path max_clock_tree_path} {
                        set start [string first "timing_type : $type;" $text $at]
                        regexp -start $start {values\("([-\d.]+)} $text -> first
                        lappend values $first
                        dict set insertion $mode,$clock,$type,$corner $first
                    }
                    lappend summary "$clock [join $values { to }] ps"
                }
                note [format "views: %-22s setup on %4d inputs, hold on %4d, clock to output on %4d outputs, insertion %s" \
                    $library [dict size [dict get $roles setup]] [dict size [dict get $roles hold]] \
                    [dict size [dict get $roles {Reg Clk to Q}]] [join $summary {, }]]
            }
        }

        # Check that each view holds its own corner
        # A view written with several corners loaded takes the slow corner's
        # delays, so the insertion must fall from SS to TT to FF.
        foreach key [lsort -unique [lmap {key value} $insertion { join [lrange [split $key ,] 0 2] , }]] {
            set times [lmap corner {SS TT FF} { dict get $insertion $key,$corner }]
            lassign $times slow typical fast
            if {!($slow > $typical && $typical > $fast)} {
                fail "views: insertion $key does not fall from SS to FF: $times"
            }
        }
        note "views: every clock's insertion falls from SS to TT to FF"
    }

    default {
        error "unknown part $part"
    }
}

if {$failures} {
    puts "check: $failures failures"
    exit 1
}
puts "check: $part passed"
