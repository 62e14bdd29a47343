# Hold buffers and the hold paths behind them, in a sign-off session
#
# Reads the libraries, database, constraints and parasitics of one timing
# session of a sign-off folder, as the worst path report does, and writes:
#   buffers.tsv  each hold buffer of the repair (instance hold<N>), its
#                cell, place and the timing endpoints in its fan-out
#   paths.json   the worst hold path into each of those endpoints, with
#                both clock paths, in the timer's JSON path format
#   ends.tsv     every endpoint's worst hold slack in ps
# The hold classification reads them with the flow's stage timing.

set signoff_dir [file normalize $::env(HOLD_SIGNOFF_DIR)]
set mode $::env(HOLD_MODE)
set corner $::env(HOLD_CORNER)
set out_dir [file normalize $::env(HOLD_OUT)]
set session_dir [file join $signoff_dir timing $mode $corner]

# Take the libraries, database and parasitics that the sign-off session read
set channel [open [file join $session_dir sta.tcl]]
set script [read $channel]
close $channel
foreach {key pattern} {
    libs {\nset ::so::libs \[list ([^\n]*)\]\n}
    odb  {\nset ::so::odb ("[^\n]*")\n}
    spef {\nset ::so::spef ("[^\n]*")\n}
} {
    if {![regexp $pattern $script -> value]} {
        error "hold report: no $key in [file join $session_dir sta.tcl]"
    }
    set session($key) [expr {$key eq "libs" ? $value : [lindex $value 0]}]
}
puts "hold report: $mode $corner, [llength $session(libs)] libraries"

suppress_message STA 1212
foreach lib $session(libs) {
    read_liberty $lib
}
read_db $session(odb)
set_cmd_units -time ns -capacitance fF -resistance kohm
read_sdc [file join $session_dir effective.sdc]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef $session(spef)
file mkdir $out_dir

# Every endpoint's worst hold slack
set channel [open [file join $out_dir ends.tsv] w]
puts $channel "# slack_ps\tendpoint"
set count 0
foreach end [find_timing_paths -path_delay min -group_path_count 10000000 -endpoint_path_count 1] {
    puts $channel [format "%.3f\t%s" [expr {[$end slack] * 1e12}] [get_full_name [$end pin]]]
    incr count
}
close $channel
puts "hold report: $count endpoints, worst hold [format %.4f [sta::worst_slack -min]] ns"

# The repair's hold buffers and the endpoints that each one feeds
set block [[[ord::get_db] getChip] getBlock]
set scale [expr {double([[ord::get_db] getDbuPerMicron])}]
# Input pins of registers and macros reached forward from an output pin
# through combinational cells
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
            # The timer names a pin without the database's escapes
            set name [string map {\\ {}} "[[$sink getInst] getName]/[[$sink getMTerm] getName]"]
            if {[$master isSequential] || [$master isBlock]} {
                lappend found $name
                continue
            }
            foreach next [[$sink getInst] getITerms] {
                if {[$next isOutputSignal]} {
                    lappend queue $next
                }
            }
        }
    }
    return [lsort -unique $found]
}

set channel [open [file join $out_dir buffers.tsv] w]
puts $channel "# buffer\tcell\tx_um\ty_um\tendpoints"
set ends {}
set buffers 0
foreach inst [$block getInsts] {
    if {![regexp {^hold[0-9]+$} [$inst getName]]} continue
    set master [[$inst getMaster] getName]
    set output ""
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getIoType] eq "OUTPUT"} {
            set output [$mterm getName]
        }
    }
    if {$output eq ""} {
        error "hold report: [$inst getName] ($master) has no output"
    }
    set pins [fanout_endpoints [$inst findITerm $output]]
    lassign [$inst getLocation] x y
    puts $channel [format "%s\t%s\t%.3f\t%.3f\t%s" [$inst getName] $master [expr {$x / $scale}] [expr {$y / $scale}] [join $pins " "]]
    foreach pin $pins {
        dict set ends $pin 1
    }
    incr buffers
}
close $channel
puts "hold report: $buffers hold buffers feed [dict size $ends] endpoints"

# The worst hold path into each endpoint behind a hold buffer
set pins [get_pins [dict keys $ends]]
set path [file join $out_dir paths.json]
report_checks -path_delay min -to $pins -group_path_count [expr {[dict size $ends] + 10}] \
    -endpoint_path_count 1 -format json -fields {slew cap} > $path
puts "hold report: wrote $path"
