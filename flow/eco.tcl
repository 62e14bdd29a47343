# Post-route timing ECO

source [file join [file dirname [info script]] corners.tcl]
set report_dir [file join $flow_run reports]
set eco_dir [file join $flow_run eco]
file mkdir $eco_dir
set report_file [file join $report_dir eco.rpt]

# Remove the outputs of an earlier run
# A run that fails must leave no database for the fill stage to take.
foreach suffix {odb def} {
    file delete -force [file join $flow_run 7_eco.$suffix]
}

# Open the routed design in both modes
# The first mode is named before its constraints are read, because
# reading a second mode otherwise drops them (STA-3451).
set_mode func
open_corner_stage 7_route
read_sdc -mode shift $::env(FLOW_SHIFT_SDC)
foreach corner {SS FF} {
    define_scene shift_$corner -mode shift -liberty [concat $kit(libs,$corner) $kit(macro_libs)]
}
set scene_labels {SS {func SS} FF {func FF} shift_SS {shift SS} shift_FF {shift FF}}
set scenes [dict keys $scene_labels]

# Extract the routed wires and give them to every scene
proc read_extracted {name} {
    global kit eco_dir scenes
    set spef [file join $eco_dir $name.spef]
    extract_parasitics -ext_model_file $kit(rcx_rules)
    write_spef $spef
    foreach scene $scenes {
        read_spef -corner $scene $spef
    }
}

# Endpoints with negative slack in one scene, with their worst slack
proc violations {scene side} {
    set found {}
    set ends [find_timing_paths -path_delay $side -scenes $scene -slack_max 0 \
        -group_path_count 1000000 -endpoint_path_count 1]
    foreach end $ends {
        set slack [get_property $end slack]
        if {$slack >= 0} continue
        set pin [get_full_name [get_property $end endpoint]]
        if {![dict exists $found $pin] || $slack < [dict get $found $pin]} {
            dict set found $pin $slack
        }
    }
    return $found
}

# Time every scene and return one row per scene
# Each row holds the setup WNS, TNS and violating endpoints, then the same
# for hold, and the violating endpoints themselves.
proc time_scenes {stage} {
    global scenes scene_labels
    set rows {}
    foreach scene $scenes {
        set setup_ends [violations $scene max]
        set hold_ends [violations $scene min]
        set row [list \
            [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
            [dict size $setup_ends] \
            [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene] \
            [dict size $hold_ends] \
            $setup_ends $hold_ends]
        dict set rows $scene $row
        puts [format "flow: %s %-9s setup %7.1f ps, tns %9.1f ps, %5d ends; hold %6.1f ps, tns %8.1f ps, %5d ends" \
            $stage [dict get $scene_labels $scene] {*}[lrange $row 0 5]]
    }
    return $rows
}

proc timing_table {title rows} {
    global scene_labels
    set lines [list $title "" \
        [format "%-6s %-6s %9s %11s %10s %9s %9s %9s" \
            Mode Corner "Setup WNS" "Setup TNS" "Setup ends" "Hold WNS" "Hold TNS" "Hold ends"]]
    dict for {scene row} $rows {
        lappend lines [format "%-6s %-6s %9.1f %11.1f %10d %9.1f %9.1f %9d" \
            {*}[dict get $scene_labels $scene] {*}[lrange $row 0 5]]
    }
    lappend lines ""
    return $lines
}

proc violation_count {rows} {
    set count 0
    dict for {scene row} $rows {
        incr count [expr {[lindex $row 2] + [lindex $row 5]}]
    }
    return $count
}

# List every violating endpoint, worst first
proc violation_lines {rows} {
    global scene_labels
    set found {}
    dict for {scene row} $rows {
        foreach {side ends} [list setup [lindex $row 6] hold [lindex $row 7]] {
            dict for {pin slack} $ends {
                lappend found [list $slack [dict get $scene_labels $scene] $side $pin]
            }
        }
    }
    set lines {}
    foreach item [lsort -real -index 0 $found] {
        lassign $item slack label side pin
        lappend lines [format "  %9.1f  %-11s %-5s  %s" $slack $label $side $pin]
    }
    return $lines
}

proc write_report {lines} {
    global report_file
    set channel [open $report_file w]
    puts $channel [join $lines \n]
    close $channel
    puts "flow: wrote $report_file"
}

# Stop without an output database, and say why in the report
proc stop {lines message {details {}}} {
    global flow_run
    foreach suffix {odb def} {
        file delete -force [file join $flow_run 7_eco.$suffix]
    }
    write_report [concat $lines [list "Failed: $message. No database was written." ""] $details]
    error "flow: $message"
}

# Stop with the endpoints that still violate
proc fail_on {rows stage lines} {
    set listed [violation_lines $rows]
    foreach line [lrange $listed 0 19] {
        puts "flow: violation $line"
    }
    stop $lines "[llength $listed] violations remain after $stage" \
        [list "  Slack (ps) Scene       Check  Endpoint" {*}$listed]
}

# Worst slack over every scene
proc worst {side} {
    global scenes
    set slacks [lmap scene $scenes {worst_slack -$side -scene $scene}]
    return [tcl::mathfunc::min {*}$slacks]
}

# Time the routed design
read_extracted 7_route
set routed [time_scenes routed]
set setup_margin $::env(FLOW_SETUP_MARGIN)
set hold_margin $::env(FLOW_ECO_HOLD_MARGIN)
set report_lines [list "Post-route timing ECO" "" \
    "Violations are negative slack on extracted wires in either mode at either corner." \
    "Setup repair aims at $setup_margin ps, hold repair at $hold_margin ps." ""]
lappend report_lines {*}[timing_table "Routed design (ps)" $routed]

# Hold buffers over their slew limit
# Hold repair at global route follows the slew repair, so a hold buffer can
# be left driving a macro pin or a long net too slowly. With
# FLOW_ECO_HOLD_BUFFER_MOVE set, each such buffer is moved to the middle
# of its loads before the repair, so that the cell ahead of it drives the
# long wire, and the stage fails if a pin is still over its limit once
# the moved buffers are rerouted. A larger hold buffer did not help: the
# 75% outline's HB1 to HB4 all stayed over 320 ps on 75 um of wire.
set hold_buffer_move [expr {[info exists ::env(FLOW_ECO_HOLD_BUFFER_MOVE)] && $::env(FLOW_ECO_HOLD_BUFFER_MOVE)}]
proc slow_drivers {} {
    with_output_to_variable text {report_check_types -max_slew -violators}
    set found {}
    foreach {line pin} [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $text] {
        if {$pin ni $found} {
            lappend found $pin
        }
    }
    return $found
}
proc move_hold_buffers {} {
    set moved 0
    foreach pin [slow_drivers] {
        set inst [[block] findInst [file dirname $pin]]
        if {$inst eq "NULL" || ![string match HB* [[$inst getMaster] getName]]} continue
        set xs {}
        set ys {}
        foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
            if {![$iterm isInputSignal]} continue
            set box [$iterm getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        if {![llength $xs]} continue
        set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
        set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]

        # Take the nearest point of a row, since a macro pin lies off them
        set nearest Inf
        foreach row [[block] getRows] {
            set box [$row getBBox]
            set row_x [expr {min(max($x, [$box xMin]), [$box xMax] - [[$inst getMaster] getWidth])}]
            set row_y [$box yMin]
            set distance [expr {abs($row_x - $x) + abs($row_y - $y)}]
            if {$distance < $nearest} {
                set nearest $distance
                set place [list $row_x $row_y]
            }
        }
        lassign $place x y
        $inst setLocation $x $y
        puts [format "flow: %s over its slew limit, %s moved to the row nearest its loads, %.2f %.2f" $pin [$inst getName] [microns $x] [microns $y]]
        incr moved
    }
    return $moved
}
set slow_pins [expr {$hold_buffer_move ? [llength [slow_drivers]] : 0}]
if {$hold_buffer_move} {
    lappend report_lines "Pins over their slew limit: $slow_pins" ""
}

# Hold judged on extracted wires
# With FLOW_ECO_HOLD_FLOOR above zero (an outline sets it), hold is
# repaired here wherever an endpoint is under the floor, not only where it
# is negative, and with FLOW_ECO_HOLD_RECOVER set, hold buffers that the
# earlier stages put in are first taken out where every path through one
# keeps the floor and a guard without it, in every scene. The earlier
# stages time on estimated wires, whose clock arrivals at global route
# read about 20 ps later than extraction at the fast corner.
set hold_floor [expr {[info exists ::env(FLOW_ECO_HOLD_FLOOR)] ? $::env(FLOW_ECO_HOLD_FLOOR) : 0}]
set hold_recover [expr {[info exists ::env(FLOW_ECO_HOLD_RECOVER)] && $::env(FLOW_ECO_HOLD_RECOVER)}]
set hold_guard [expr {[info exists ::env(FLOW_ECO_HOLD_RECOVER_GUARD)] ? $::env(FLOW_ECO_HOLD_RECOVER_GUARD) : 2.0}]
set under_floor [expr {$hold_floor > 0 && [worst min] < $hold_floor}]
set power_recover [expr {[info exists ::env(FLOW_ECO_POWER_RECOVER)] ? $::env(FLOW_ECO_POWER_RECOVER) : 0}]
set power_margin [expr {[info exists ::env(FLOW_ECO_POWER_MARGIN)] ? $::env(FLOW_ECO_POWER_MARGIN) : $setup_margin}]
if {$hold_floor > 0 || $hold_recover} {
    lappend report_lines "Hold floor: $hold_floor ps, worst hold [format %.1f [worst min]] ps" \
        "Hold buffer recovery: [expr {$hold_recover ? "on, guard $hold_guard ps" : "off"}]" ""
}

# Pass the database on when nothing violates
if {[violation_count $routed] == 0 && $slow_pins == 0 && !$under_floor && !$hold_recover && $power_recover <= 0} {
    lappend report_lines "Nothing to repair: no cell was changed and no net was rerouted." \
        "The routed database is passed on unchanged."
    write_report $report_lines
    # Date the copies now, since make compares them with the stage key.
    foreach suffix {odb def} {
        set copy [file join $flow_run 7_eco.$suffix]
        file copy -force [file join $flow_run 7_route.$suffix] $copy
        file mtime $copy [clock seconds]
    }
    puts "flow: nothing to repair, wrote 7_eco.odb and 7_eco.def unchanged"
    exit
}

# Record every cell with its master, place and connections
proc cell_state {} {
    set cells {}
    foreach inst [[block] getInsts] {
        set pins {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                lappend pins [[$iterm getMTerm] getName] [$net getName]
            }
        }
        dict set cells [$inst getName] \
            [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $pins]
    }
    return $cells
}

# Outline and pin shapes of a master
proc master_shape {name} {
    set master [[ord::get_db] findMaster $name]
    set shape [list [$master getWidth] [$master getHeight]]
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend shape [$mterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
    }
    foreach box [$master getObstructions] {
        lappend shape [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
    return $shape
}

# Compare two records
# Returns the cells added, resized, moved and removed, and the nets whose
# pins changed. A swap to a master of the same outline and pin shapes, such
# as another threshold voltage, keeps the cell's wires and does not count
# as a move.
proc cell_changes {before after} {
    set changes {added {} resized {} moved {} removed {} nets {}}
    dict for {name state} $after {
        lassign $state new_master new_location new_orient new_pins
        if {![dict exists $before $name]} {
            dict lappend changes added $name
            foreach {pin net} $new_pins {
                dict set changes nets $net 1
            }
            continue
        }
        lassign [dict get $before $name] master location orient pins
        set reshaped 0
        if {$master ne $new_master} {
            dict lappend changes resized [list $name $master $new_master]
            set reshaped [expr {[master_shape $master] ne [master_shape $new_master]}]
        }
        if {$reshaped || $location ne $new_location || $orient ne $new_orient} {
            dict lappend changes moved $name
            foreach {pin net} [concat $pins $new_pins] {
                dict set changes nets $net 1
            }
        } elseif {$pins ne $new_pins} {
            foreach {pin net} $pins {
                if {![dict exists $new_pins $pin] || [dict get $new_pins $pin] ne $net} {
                    dict set changes nets $net 1
                }
            }
            foreach {pin net} $new_pins {
                if {![dict exists $pins $pin] || [dict get $pins $pin] ne $net} {
                    dict set changes nets $net 1
                }
            }
        }
    }
    dict for {name state} $before {
        if {![dict exists $after $name]} {
            dict lappend changes removed $name
            foreach {pin net} [lindex $state 3] {
                dict set changes nets $net 1
            }
        }
    }
    return $changes
}

# The worst hold path into an endpoint in one scene: its slack and the
# delay of each cell output on it (the cell and the wire before it), in ps
proc hold_path_to {pin scene} {
    with_output_to_variable text {
        report_checks -path_delay min -to $pin -scenes $scene -format full -digits 4 -no_line_splits
    }
    set delays {}
    foreach {line delay name} [regexp -all -inline -line {^\s+(-?[0-9.]+)\s+-?[0-9.]+\s+[\^v]\s+(\S+)} $text] {
        if {![dict exists $delays $name]} {
            dict set delays $name $delay
        }
    }
    if {![regexp -line {^\s+(-?[0-9.]+)\s+slack} $text -> slack]} {
        return {}
    }
    return [list $slack $delays]
}

# Input pins of registers and macros reached forward from an output pin
# through combinational cells, by the timer's names
proc fanout_endpoints {iterm} {
    set found {}
    set queue [list $iterm]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue driver]
        set net [$driver getNet]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach sink [$net getITerms] {
            if {![$sink isInputSignal]} continue
            set master [[$sink getInst] getMaster]
            if {[$master isSequential] || [$master isBlock]} {
                lappend found [string map {\\ {}} "[[$sink getInst] getName]/[[$sink getMTerm] getName]"]
                continue
            }
            foreach next [[$sink getInst] getITerms] {
                if {[$next isOutputSignal]} {
                    lappend queue $next
                }
            }
        }
        if {[llength [$net getBTerms]]} {
            lappend found PORT
        }
    }
    return [lsort -unique $found]
}

# Take out one hold buffer, its loads joined to its input net
proc remove_hold_buffer {inst} {
    set input [$inst findITerm A]
    set output [$inst findITerm Y]
    set in_net [$input getNet]
    set out_net [$output getNet]
    set loads {}
    foreach iterm [$out_net getITerms] {
        if {$iterm ne $output} {
            lappend loads $iterm
        }
    }
    $input disconnect
    $output disconnect
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $in_net
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out_net
}

# Take out the hold buffers that no endpoint needs
# A buffer goes only if, in every scene, the worst hold path into each
# endpoint in its fan-out runs through it and keeps the floor and the
# guard less the buffer's delay on that path, the wire before it included;
# any other case keeps it.
# The nets that change lose their extracted wires until they are rerouted,
# which reads hold lower still, so later choices stay on the safe side.
proc recover_hold_buffers {floor guard} {
    global scenes
    set candidates {}
    foreach inst [[block] getInsts] {
        if {![regexp {^hold[0-9]+$} [$inst getName]] || [$inst isDoNotTouch]} continue
        set out_net [[$inst findITerm Y] getNet]
        set in_net [[$inst findITerm A] getNet]
        if {$out_net eq "NULL" || $in_net eq "NULL"} continue
        if {[llength [$out_net getBTerms]] || [llength [$in_net getBTerms]]} continue
        lappend candidates [list [[$inst getMaster] getName] [$inst getName]]
    }

    # Try the smallest hold cells first, so that the slack that the
    # endpoints can give up buys as many removals as it can
    set candidates [lmap item [lsort -dictionary -index 0 [lsort -dictionary -index 1 $candidates]] {lindex $item 1}]
    set removed 0
    set kept 0
    foreach name $candidates {
        set inst [[block] findInst $name]
        set ends [fanout_endpoints [$inst findITerm Y]]
        set keep [expr {![llength $ends] || "PORT" in $ends}]
        foreach end $ends {
            if {$keep} break
            foreach scene $scenes {
                set found [hold_path_to [get_pins $end] $scene]
                if {![llength $found]} continue
                lassign $found slack delays
                if {![dict exists $delays $name/Y]} {
                    set keep 1
                    break
                }
                if {$slack - [dict get $delays $name/Y] - $guard < $floor} {
                    set keep 1
                    break
                }
            }
        }
        if {$keep} {
            incr kept
        } else {
            remove_hold_buffer $inst
            incr removed
        }
    }
    puts "flow: hold buffer recovery took out $removed of [llength $candidates] hold buffers, kept $kept"
    return $removed
}

# Power recovery
# With FLOW_ECO_POWER_RECOVER above zero (an outline sets it, in percent
# of the paths), the setup slack above FLOW_ECO_POWER_MARGIN goes to power:
# smaller cells and higher thresholds where the paths through them keep
# the margin in every scene. The cells that must keep their size are held
# for it: the spares, and every cell that the reset, scan enable and test
# mode ports reach before a register. The shift-mode reset bound is a
# target of its own, the timer reads no slew limit on the nets that case
# analysis holds constant (scan_en and test_mode, which sign-off still
# checks), and none of these ports switches often enough for its cells
# to draw power.
proc held_cone {} {
    set cone {}
    set nets {}
    foreach name {core_rst_n tod_rst_n scan_en test_mode} {
        lappend nets [[[block] findBTerm $name] getNet]
    }
    set seen {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} [$master getName]]} continue
            if {[dict exists $cone [$inst getName]]} continue
            dict set cone [$inst getName] 1
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend nets [$out getNet]
                }
            }
        }
    }
    return [dict keys $cone]
}
proc recover_power {percent margin} {
    set held {}
    foreach name [held_cone] {
        set inst [[block] findInst $name]
        if {![$inst isDoNotTouch]} {
            lappend held $name
        }
    }
    set spares {}
    foreach inst [[block] getInsts] {
        if {[string match spare_* [$inst getName]] && ![$inst isDoNotTouch]} {
            lappend spares [$inst getName]
        }
    }
    set cone_count [llength $held]
    lappend held {*}$spares
    foreach name $held {
        set_dont_touch [get_cells $name]
    }
    puts "flow: power recovery holds $cone_count cells of the reset, scan enable and test mode cones and [llength $spares] spares"
    set masters {}
    foreach inst [[block] getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    repair_timing -recover_power $percent -setup_margin $margin
    # The repair takes its own moves back when its last step leaves an
    # endpoint under the margin; the count below shows it.
    set changed 0
    foreach inst [[block] getInsts] {
        set name [$inst getName]
        if {[dict exists $masters $name] && [dict get $masters $name] ne [[$inst getMaster] getName]} {
            incr changed
        }
    }
    puts "flow: power recovery changed $changed cells"
    foreach name $held {
        unset_dont_touch [get_cells $name]
    }
    set rows [time_scenes recovered]
    return [list "Power recovery: $percent % of the paths, setup kept at $margin ps;\
        $cone_count cells of the reset, scan enable and test mode cones and [llength $spares] spares held;\
        $changed cells changed" "" \
        {*}[timing_table "After power recovery (ps)" $rows]]
}

# Repair setup, sizing first, then hold
# Both modes are loaded, so each repair weighs the scenes of both, and a
# move that mends one mode is checked against the other as it is made.
set before [cell_state]
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental
if {$hold_buffer_move} {
    move_hold_buffers
}
if {[worst max] < 0} {
    puts "flow: repairing setup by sizing and swaps"
    repair_timing -setup -setup_margin $setup_margin -sequence sizeup,swap,vt_swap
}
if {[worst max] < 0} {
    puts "flow: repairing setup with buffers"
    repair_timing -setup -setup_margin $setup_margin -sequence sizeup,swap,vt_swap,buffer
}
if {$hold_recover} {
    set recovered [recover_hold_buffers $hold_floor $hold_guard]
    lappend report_lines "Hold buffers taken out: $recovered" ""
}
if {[worst min] < $hold_floor} {
    puts "flow: repairing hold"
    repair_timing -hold -hold_margin $hold_margin
}
# Power last, so that it takes only the slack that the hold cells leave
if {$power_recover > 0} {
    lappend report_lines {*}[recover_power $power_recover $power_margin]
}
set repaired [time_scenes repaired]
lappend report_lines {*}[timing_table "After repair, before rerouting (ps)" $repaired]
if {[violation_count $repaired] > 0} {
    fail_on $repaired repair $report_lines
}

# Lock the cells that the repair left alone
# Only new cells and resized cells of another outline may then move in
# legalization.
set changes [cell_changes $before [cell_state]]
set movable {}
foreach name [concat [dict get $changes added] [dict get $changes moved]] {
    dict set movable $name 1
}
set locked {}
foreach inst [[block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $movable [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Find the signal nets to reroute
set changes [cell_changes $before [cell_state]]
set touched {}
foreach name [lsort -dictionary [dict keys [dict get $changes nets]]] {
    set net [[block] findNet $name]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend touched $name
    }
}

# Report the changes
set resized [dict get $changes resized]
set added [dict get $changes added]
set removed [dict get $changes removed]
set moved [dict get $changes moved]
lappend report_lines "Changes" "" \
    "Cells resized: [llength $resized]" \
    "Buffers added: [llength $added]" \
    "Cells removed: [llength $removed]" \
    "Cells moved or reshaped: [llength $moved]" \
    "Nets rerouted: [llength $touched]" "" \
    "Resized cells (old and new master)"
foreach item $resized {
    lappend report_lines [format "  %-40s %-24s %s" {*}$item]
}
lappend report_lines "" "Added buffers (master and input net)"
foreach name $added {
    set inst [[block] findInst $name]
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend inputs [[$iterm getNet] getName]
        }
    }
    lappend report_lines [format "  %-40s %-24s %s" $name [[$inst getMaster] getName] [join $inputs]]
}
lappend report_lines "" "Removed cells"
foreach name $removed {
    lappend report_lines "  $name [lindex [dict get $before $name] 0]"
}
lappend report_lines "" "Rerouted nets"
foreach name $touched {
    lappend report_lines "  $name"
}
lappend report_lines ""
puts "flow: resized [llength $resized] cells, added [llength $added] buffers,\
    removed [llength $removed] cells, [llength $touched] nets to reroute"

# Reroute the touched nets
foreach name $touched {
    set wire [[[block] findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
if {[llength $touched]} {
    set drc_file [file join $report_dir eco_drc.rpt]
    set route_options [list -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $drc_file]
    # A pin crowded by the new cells can lose its access on a net that
    # was not touched (DRT-1231). Route every signal net again from its
    # guides in that case.
    if {[catch {detailed_route {*}$route_options} message]} {
        if {![string match *DRT-1231* $message]} {
            error $message
        }
        puts "flow: a pin lost its access, routing every signal net again"
        foreach net [[block] getNets] {
            if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        detailed_route {*}$route_options
    }

    # Check the new wires
    if {[file size $drc_file] > 0} {
        stop $report_lines "routing left violations, listed in $drc_file"
    }
    set antenna_count [check_antennas -report_file [file join $report_dir eco_antenna.rpt]]
    if {$antenna_count > 0} {
        stop $report_lines "$antenna_count antenna violations after rerouting"
    }
}

# Save, then check both modes again on extracted wires
save_layout 7_eco
read_extracted 7_eco
set final [time_scenes final]
lappend report_lines {*}[timing_table "Repaired and rerouted design (ps)" $final]
if {[violation_count $final] > 0} {
    fail_on $final rerouting $report_lines
}
if {$hold_buffer_move && [llength [slow_drivers]]} {
    stop $report_lines "[llength [slow_drivers]] pins remain over their slew limit: [join [slow_drivers]]"
}
write_report $report_lines
puts "flow: repair complete"
