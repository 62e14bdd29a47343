# Pin placement

# Ports named by patterns, bus bits from the top bit down
proc ports {args} {
    set names {}
    foreach pattern $args {
        set found {}
        foreach bterm [[block] getBTerms] {
            if {[string match $pattern [$bterm getName]]} {
                lappend found [$bterm getName]
            }
        }
        if {![llength $found]} {
            error "pins: no port matches $pattern"
        }
        lappend names {*}[lsort -dictionary -decreasing $found]
    }
    return $names
}

# Spread pins along one short edge, from north to south, on the tracks
# of the given layers in turn.
proc spread_pins {names x layers} {
    global margin core_height
    set track_offset {M4 0.012 M6 0.016}
    set track_pitch {M4 0.048 M6 0.064}
    set top [expr {$margin + $core_height - 1.0}]
    set bottom [expr {$margin + 1.0}]
    set step [expr {($top - $bottom) / max(1, [llength $names] - 1)}]
    set index 0
    foreach name $names {
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        set offset [dict get $track_offset $layer]
        set pitch [dict get $track_pitch $layer]
        set y [expr {$top - $index * $step}]
        set y [expr {$offset + $pitch * round(($y - $offset) / $pitch)}]
        place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
        incr index
    }
    puts "pins: [llength $names] on the [expr {$x == 0 ? "west" : "east"}] edge on $layers"
}

# Silence the snap notes, since every pin moves a few nm onto the die edge.
suppress_message PPL 70

# West edge: time bus, clocks, resets, payload and scan
set west [ports tod_clk tod_rst_n tod_time_gray* core_clk core_rst_n \
    pl_valid pl_sop pl_eop pl_cfg pl_bytes* pl_data* scan_en test_mode scan_in* scan_out*]
spread_pins $west 0 M4

# East edge: the record link
set east [ports rec_valid rec_ready rec_lane_valid* rec_kind* rec_length* rec_seq* rec_time* rec_msg*]
spread_pins $east $die_width {M4 M6}

set placed [expr {[llength $west] + [llength $east]}]
set total [llength [[block] getBTerms]]
if {$placed != $total} {
    error "pins: placed $placed of $total ports"
}
