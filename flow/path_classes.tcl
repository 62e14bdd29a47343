# Worst setup endpoints for the path class list

# Name a path's start by its instance without the synthesized suffix, or
# by its port, and its end by the pin as well.
proc path_point_name {pin {keep_pin 0}} {
    set name [get_full_name $pin]
    if {[$pin is_top_level_port]} {
        return $name
    }
    regsub {\$[^/]*} $name {} name
    if {!$keep_pin} {
        regsub {/[^/]+$} $name {} name
    }
    return $name
}

proc pin_location {pin} {
    set db [ord::get_db]
    if {[$pin is_top_level_port]} {
        set box [[[[$db getChip] getBlock] findBTerm [get_full_name $pin]] getBBox]
    } else {
        set box [[sta::sta_to_db_pin $pin] getBBox]
    }
    set scale [expr {2.0 * [[$db getTech] getDbUnitsPerMicron]}]
    return [list [expr {([$box xMin] + [$box xMax]) / $scale}] [expr {([$box yMin] + [$box yMax]) / $scale}]]
}

# Write one line per endpoint: slack in ps, start, end, logic depth,
# wire length in um (driver to load, Manhattan, summed along the path)
# and the distance from start to end.
proc write_path_endpoints {path_file {count 3000} {slack_max 40}} {
    set channel [open $path_file w]
    puts $channel "# slack_ps\tstart\tend\tdepth\twire_um\tspan_um"
    # Filter by slack here, in seconds, since -slack_max takes the session's
    # own time unit (ps in the flow, ns in a sign-off session).
    set ends [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
    set written 0
    foreach path_end $ends {
        if {[$path_end slack] > $slack_max * 1e-12} continue
        # Skip the launch clock's path up to the register's clock pin.
        set pins [lreverse [[$path_end path] pins]]
        set first 0
        for {set index 0} {$index < [llength $pins]} {incr index} {
            if {[regexp {/(CLK|clk)$} [get_full_name [lindex $pins $index]]]} {
                set first [expr {$index + 1}]
            }
        }
        set data_pins [lrange $pins $first end]
        if {[llength $data_pins] < 2} continue
        set depth 0
        set wire 0.0
        set previous ""
        foreach pin $data_pins {
            set location [pin_location $pin]
            if {$previous ne ""} {
                if {[$pin is_driver]} {
                    incr depth
                } else {
                    set wire [expr {$wire + abs([lindex $location 0] - [lindex $previous 0]) \
                        + abs([lindex $location 1] - [lindex $previous 1])}]
                }
            }
            set previous $location
        }
        set first [pin_location [lindex $data_pins 0]]
        set last [pin_location [lindex $data_pins end]]
        set span [expr {abs([lindex $last 0] - [lindex $first 0]) + abs([lindex $last 1] - [lindex $first 1])}]
        puts $channel [format "%.1f\t%s\t%s\t%d\t%.1f\t%.1f" [expr {[$path_end slack] * 1e12}] \
            [path_point_name [lindex $data_pins 0]] [path_point_name [lindex $data_pins end] 1] \
            $depth $wire $span]
        incr written
    }
    close $channel
    puts "path classes: $written endpoints within $slack_max ps written to $path_file"
}
