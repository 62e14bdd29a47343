# Base timing for the metal-only ECO mapping

source [file join [file dirname [info script]] common.tcl]
set corner $::env(METAL_ECO_SLACK_CORNER)
set out_path $::env(METAL_ECO_SLACK_OUT)
set start_time [clock milliseconds]

# Read the base layout with one corner's cells
read_lef $kit(tech_lef)
foreach lef [concat $kit(cell_lefs) $kit(macro_lefs)] {
    read_lef $lef
}
foreach lib [concat $kit(libs,$corner) $kit(macro_libs)] {
    read_liberty $lib
}
read_def $::env(METAL_ECO_START)

# Take the timer settings that the hand-off views use
if {[info exists ::env(HANDOFF_TIMER_HOOK)] && $::env(HANDOFF_TIMER_HOOK) ne ""} {
    source $::env(HANDOFF_TIMER_HOOK)
}

# Read the constraints behind the tree, and the base's own parasitics
# A base without extracted parasitics (the clock tree stage in CI) is
# timed from placement estimates instead.
set ::clock_tree_built 1
read_constraints
set spef $::env(METAL_ECO_SLACK_SPEF)
if {$spef ne ""} {
    read_spef $spef
    set parasitics "parasitics of $spef"
} else {
    estimate_parasitics -placement
    set parasitics "placement estimates"
}

# Pick the check of the corner
if {$corner eq "SS"} {
    set check max
} elseif {$corner eq "FF"} {
    set check min
} else {
    error "metal eco: no check for corner $corner"
}
set channel [open $out_path.new w]
puts $channel "# corner $corner check $check, $parasitics"

proc number {value} {
    if {$value eq "" || ![string is double -strict $value] || abs($value) > 1e6} {
        return -
    }
    return [format %.4f $value]
}

# Write every net's slack, latest arrival and slew at its driver
set nets 0
foreach net [get_nets *] {
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1} continue
    set pin [lindex $drivers 0]
    set slack [get_property $pin slack_$check]
    if {$check eq "max"} {
        set arrival [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
    } else {
        set arrival [expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}]
    }
    puts $channel "N [get_full_name $net] [number $slack] [number $arrival] [number [get_property $pin slew_max]]"
    incr nets
}

# Write the slack of every register and macro input
set endpoints 0
foreach pin [all_registers -data_pins] {
    puts $channel "E [get_full_name $pin] [number [get_property $pin slack_$check]]"
    incr endpoints
}
close $channel
file rename -force $out_path.new $out_path
puts "metal eco: $corner $check slack of $nets nets and $endpoints endpoints in $out_path, [format %.0f [expr {([clock milliseconds] - $start_time) / 1000.0}]] s"
