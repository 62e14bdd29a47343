# Hand-off constraints

set usage "usage: tclsh flow/handoff_sdc.tcl MODE OUT.sdc \[-views\] \[-corner CORNER -insertion FILE\]"
set mode [lindex $argv 0]
set out_path [lindex $argv 1]
if {$mode eq "" || $out_path eq ""} {
    puts stderr $usage
    exit 2
}
set views 0
set corner ""
set insertion_files {}
set options [lrange $argv 2 end]
while {[llength $options]} {
    set options [lassign $options option]
    switch -- $option {
        -views { set views 1 }
        -corner { set options [lassign $options corner] }
        -insertion { set options [lassign $options path]; lappend insertion_files $path }
        default { puts stderr $usage; exit 2 }
    }
}

set root [file normalize [file join [file dirname [info script]] ..]]
set constraint_dir [file join $root constraints]
set mode_sdc [file join $constraint_dir mdp_parser_$mode.sdc]
if {![file exists $mode_sdc]} {
    puts stderr "handoff sdc: no constraints for mode $mode"
    exit 1
}

# Read the measured insertion delays
# Each file sets insertion(CLOCK,CORNER,early|late|registers) in ps, and
# latency_free(PORT,CORNER) for each input bounded without clock latency.
array set insertion {}
array set latency_free {}
foreach path $insertion_files {
    source $path
}
set measured [expr {[array size insertion] > 0}]
if {$measured && $corner eq ""} {
    puts stderr $usage
    exit 2
}

# Record the constraints
# The files run in a second interpreter, where every SDC command only notes
# its words and the line that gave it, and object queries return their own
# text. Sourcing stays inside constraints/, so the sign-off helper that
# the port budgets use is never read, and at_mean_arrival marks the budget.
set records {}
set skipped {}
set reader [interp create]
$reader eval [list set ::clock_tree_built 1]
$reader eval {rename source real_source}
$reader alias skipped_source apply {{path} {lappend ::skipped $path}}
$reader alias inside_constraints apply {{path} {
    string match [file join $::constraint_dir *] [file normalize $path]
}}
$reader eval {
    proc source {path} {
        if {[inside_constraints $path]} {
            uplevel #0 [list real_source $path]
        } else {
            skipped_source $path
        }
    }
    proc at_mean_arrival {clock} {
        list -clock $clock -mean_arrival
    }
}

$reader alias record apply {{command frame words} {
    if {[dict get $frame type] ne "source" || ![dict exists $frame file]} {
        error "$command is not called from a constraint file"
    }
    lappend ::records [list $command [dict get $frame file] [dict get $frame line] $words]
}}
set sdc_commands {
    create_clock set_propagated_clock set_case_analysis set_clock_uncertainty
    set_driving_cell set_load set_timing_derate set_max_delay set_min_delay
    set_false_path set_multicycle_path set_clock_groups set_disable_timing
    set_input_delay set_output_delay set_max_transition set_max_fanout
}
foreach command $sdc_commands {
    $reader eval [list proc $command {args} "record $command \[info frame -1\] \$args"]
}

# Give each query back as its own text, without -quiet, so that the hand-off
# file fails where a name matches nothing.
$reader alias object_text apply {{query words} {
    set kept [lsearch -all -inline -not -exact $words -quiet]
    return "\[[list $query {*}$kept]\]"
}}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells all_clocks all_inputs all_outputs all_registers} {
    $reader eval [list proc $query {args} "object_text $query \$args"]
}

$reader eval [list real_source $mode_sdc]
interp delete $reader

# Find the comments above each command
# They are the comment lines of the command's own paragraph above it, and
# the heading of the paragraph before when that one only names objects (a
# comment and set lines), as with the time bus and the reset pins.
array set file_lines {}
proc lines_of {path} {
    global file_lines
    if {![info exists file_lines($path)]} {
        set channel [open $path]
        set file_lines($path) [lmap text [split [read $channel] \n] { string trim $text }]
        close $channel
    }
    return $file_lines($path)
}

proc comment_run {lines last path} {
    set first $last
    while {$first > 0 && [string index [lindex $lines $first-1] 0] eq "#"} {
        incr first -1
    }
    list $first [list $path:$first [lrange $lines $first $last]]
}

proc comments_above {path line} {
    set lines [lines_of $path]
    set blocks {}
    set at [expr {$line - 2}]
    while {$at >= 0 && [lindex $lines $at] ne ""} {
        if {[string index [lindex $lines $at] 0] eq "#"} {
            lassign [comment_run $lines $at $path] at block
            set blocks [linsert $blocks 0 $block]
        }
        incr at -1
    }

    # Heading paragraph
    while {$at >= 0 && [lindex $lines $at] eq ""} {
        incr at -1
    }
    set code {}
    while {$at >= 0 && [lindex $lines $at] ne "" && [string index [lindex $lines $at] 0] ne "#"} {
        lappend code [lindex $lines $at]
        incr at -1
    }
    if {$at >= 0 && [llength $code] && [lindex $lines $at] ne ""} {
        set only_names 1
        foreach text $code {
            if {![regexp {^set \w+ \[(get_|all_)} $text]} { set only_names 0 }
        }
        lassign [comment_run $lines $at $path] first block
        if {$only_names && ($first == 0 || [lindex $lines $first-1] eq "")} {
            set blocks [linsert $blocks 0 $block]
        }
    }
    return $blocks
}

# Write one command
proc command_text {command words} {
    set text $command
    foreach word $words {
        if {[string index $word 0] eq "\[" || [string is double -strict $word] || [regexp {^[-\w.*/]+$} $word]} {
            append text " $word"
        } else {
            append text " [list $word]"
        }
    }
    return $text
}

proc ps {value} {
    format %.2f $value
}

# Turn a budget from the mean register arrival into a delay at the clock port
# A setup budget moves by the late arrival and a hold budget by the early
# one, for outputs as for inputs, as the timer does with a reference pin.
proc port_delay {command words} {
    global insertion measured
    set clock [lindex $words [lsearch -exact $words -clock]+1]
    set side [expr {"-max" in $words ? "max" : "min"}]
    set at [lsearch -exact $words -$side]
    set budget [expr {[lindex $words $at+1]}]
    set kept [lsearch -all -inline -not -exact $words -mean_arrival]
    if {!$measured} {
        set delay $budget
        set note "$budget ps from the clock port, without the insertion delay"
    } else {
        global corner
        set edge [expr {$side eq "max" ? "late" : "early"}]
        if {![info exists insertion($clock,$corner,$edge)]} {
            error "no $edge insertion delay of $clock at $corner"
        }
        set arrival $insertion($clock,$corner,$edge)
        if {$command eq "set_input_delay"} {
            set delay [expr {$budget + $arrival}]
            set note "$budget ps after the mean $clock arrival, $edge at $corner ([ps $arrival] ps)"
        } else {
            set delay [expr {$budget - $arrival}]
            set note "$budget ps before the mean $clock arrival, $edge at $corner ([ps $arrival] ps)"
        }
    }
    set at [lsearch -exact $kept -$side]
    lset kept $at+1 [ps $delay]
    list $note [command_text $command $kept]
}

# Turn a bound that ignores clock latency into one per port
# The timing view takes the registers' clock arrival off the checks of such
# a port, so the bound shrinks by what the view reads late there.
proc latency_free_bounds {words} {
    global latency_free corner
    set at [lsearch -exact $words -ignore_clock_latency]
    set bound [lindex $words $at+1]
    set objects [lindex $words [lsearch -exact $words -from]+1]
    if {![regexp {^\[get_ports (.*)\]$} $objects -> names]} {
        error "a bound without clock latency from $objects, which names no ports"
    }
    set lines {}
    foreach name [lindex $names 0] {
        if {![info exists latency_free($name,$corner)]} {
            error "no measured view offset of $name at $corner"
        }
        set offset $latency_free($name,$corner)
        set kept $words
        lset kept $at+1 [ps [expr {$bound - $offset}]]
        lset kept [lsearch -exact $kept -from]+1 "\[get_ports $name\]"
        lappend lines "# $bound ps from $name, less what the timing view reads late at $corner ([ps $offset] ps)"
        lappend lines [command_text set_max_delay $kept]
    }
    return $lines
}

# Header
set used_files [lsort -unique [lmap record $records { lindex $record 1 }]]
set sources [lmap path $used_files { string range $path [string length $root/] end }]
set text {}
lappend text "# mdp_parser constraints, $mode mode[expr {$measured ? " at $corner" : ""}]"
lappend text "# Generated at hand-off by flow/handoff_sdc.tcl from [join $sources { and }]."
lappend text "# Do not edit this file. Build it again with make handoff."
if {$views} {
    lappend text "# Boundary drive left out, for the timing views: each input of the"
    lappend text "# top gets its own driver there."
}
lappend text "# Time in ps, capacitance in fF."
lappend text ""

# Insertion delays
if {$measured} {
    lappend text "# Port delays count from the clock port. Each is the block's own budget,"
    lappend text "# which counts from the mean clock arrival at its registers, moved by that"
    lappend text "# arrival at $corner as measured on the routed block with extracted parasitics,"
    lappend text "# the boundary drive and the derates of this file:"
    lappend text "#"
    lappend text "#   clock      corner   early (ps)   late (ps)   registers"
    foreach key [lsort [array names insertion *,$corner,registers]] {
        set clock [lindex [split $key ,] 0]
        lappend text [format "#   %-9s  %-6s   %10s   %9s   %9d" $clock $corner \
            [ps $insertion($clock,$corner,early)] [ps $insertion($clock,$corner,late)] $insertion($key)]
    }
    lappend text "#"
    lappend text "# Setup budgets (-max) move by the late arrival and hold budgets (-min) by"
    lappend text "# the early one, for inputs and outputs alike. The file gives setup and hold"
    lappend text "# at $corner only: read it with the timing view of the same mode and corner."
    if {[array size latency_free]} {
        lappend text "# A bound that ignores clock latency is given for each port, less what"
        lappend text "# the timing view of that port reads late at $corner, as noted above it."
    }
    lappend text ""
}

# Commands with their comments
set written {}
set delays 0
foreach record $records {
    lassign $record command path line words
    if {$views && $command eq "set_driving_cell"} continue
    set blocks [comments_above $path $line]
    if {$command eq "set_propagated_clock"} {
        set blocks [list [list propagated {"# Clock propagation" "# The clocks are propagated through the routed tree of the block."}]]
    }
    set group {}
    foreach pair $blocks {
        lassign $pair key block
        if {$key ni $written} {
            lappend written $key
            lappend group {*}$block
        }
    }
    if {[llength $group]} {
        if {[lindex $text end] ne ""} {
            lappend text ""
        }
        lappend text {*}$group
    }
    if {$command in {set_input_delay set_output_delay} && "-mean_arrival" in $words} {
        lassign [port_delay $command $words] note command_line
        lappend text "# $note" $command_line
        incr delays
    } elseif {$measured && $command eq "set_max_delay" && "-ignore_clock_latency" in $words
              && "-from" in $words && "-to" ni $words && "-through" ni $words} {
        lappend text {*}[latency_free_bounds $words]
    } elseif {"-mean_arrival" in $words || "-reference_pin" in $words} {
        error "$path:$line: $command counts from a register pin, which this file cannot give"
    } else {
        lappend text [command_text $command $words]
    }
}

foreach path $skipped {
    puts "handoff sdc: left out source $path"
}
file mkdir [file dirname $out_path]
set channel [open $out_path.new w]
puts $channel [join $text \n]
close $channel
file rename -force $out_path.new $out_path
puts "handoff sdc: wrote $out_path, [llength $records] commands from [llength $sources] files, $delays port delays"
