# Worst paths of a sign-off session

source [file join [file dirname [info script]] path_classes.tcl]

set signoff_dir [file normalize $::env(PATH_SIGNOFF_DIR)]
set mode $::env(PATH_MODE)
set corner $::env(PATH_CORNER)
set out_dir [file normalize $::env(PATH_OUT_DIR)]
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
        error "path report: no $key in [file join $session_dir sta.tcl]"
    }
    set session($key) [expr {$key eq "libs" ? $value : [lindex $value 0]}]
}
puts "path report: $mode $corner, [llength $session(libs)] libraries"

# Read the session's inputs
# The kit's cell libraries give timing groups on output ports, which the
# timer skips with a warning on every cell.
suppress_message STA 1212
foreach lib $session(libs) {
    read_liberty $lib
}
read_db $session(odb)

# Read the constraints as the session held them
# The written SDC gives times in ns and loads in fF, so set those units
# before reading it.
set_cmd_units -time ns -capacitance fF -resistance kohm
read_sdc [file join $session_dir effective.sdc]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef $session(spef)

# Write ten paths of each group, one per endpoint
file mkdir $out_dir
foreach {side name} {max setup min hold} {
    set path [file join $out_dir ${mode}_${corner}_$name.rpt]
    report_worst_slack -$side -digits 6 > $path
    report_checks -path_delay $side -group_path_count 10 -endpoint_path_count 1 \
        -sort_by_slack -no_line_splits -digits 6 >> $path
    puts "path report: wrote $path, worst $name slack [format %.4f [sta::worst_slack -$side]] ns"
}

# Write the setup endpoints within 60 ps for the path class list
write_path_endpoints [file join $out_dir ${mode}_${corner}_endpoints.txt] 5000 60

# Write the clock skew of each clock, setup and hold
set path [file join $out_dir ${mode}_${corner}_skew.rpt]
report_clock_skew -setup -digits 6 > $path
report_clock_skew -hold -digits 6 >> $path
puts "path report: wrote $path"
