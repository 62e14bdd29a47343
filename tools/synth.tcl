# Synthesis of mdp_parser

lassign $argv kit_file out_dir starts_per_beat threads sdc_file
set rtl_files [lrange $argv 5 end]
source $kit_file
file mkdir $out_dir
set_thread_count $threads

# Libraries
# Standard cells first, since the first library sets the units (ps, fF).
foreach lib $kit(libs,SS) {
    read_liberty $lib
}
foreach lib $kit(macro_libs) {
    read_liberty $lib
}
read_lef $kit(tech_lef)
foreach lef [concat $kit(cell_lefs) $kit(macro_lefs)] {
    read_lef $lef
}

# Cells left to later steps
# Scan flops, lockup latches and clock gates come only from the RTL or the
# scan insertion. DFFHQx4 has no scan twin, and flops with a set or clear
# or a falling edge have none either.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}

# Spare types only, for a metal-only change
# SYNTH_CELLS names a file of the masters that the change may use (the
# spare mix, with the plain twin of the spare flip-flop); every other cell
# is barred, and cells instantiated in the RTL stay as they are.
if {[info exists ::env(SYNTH_CELLS)] && $::env(SYNTH_CELLS) ne ""} {
    set allowed {}
    set handle [open $::env(SYNTH_CELLS)]
    foreach line [split [read $handle] \n] {
        set line [string trim $line]
        if {$line ne "" && ![string match #* $line]} {
            lappend allowed [lindex $line 0]
        }
    }
    close $handle
    set_dont_use [get_lib_cells *]
    unset_dont_use $allowed
    puts "synthesis: only [llength $allowed] cell types allowed: $allowed"
}

# Registers as written
set_reset_inputs {core_rst_n tod_rst_n}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Design
read_rtl -top mdp_parser -parameter STARTS_PER_BEAT=$starts_per_beat $rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

# Reset bypass cells as instantiated
# Remapping them can fold the pin into a consensus term that case analysis
# on test_mode no longer cuts.
set_dont_touch {u_core_reset.u_bypass u_tod_reset.u_bypass}

synthesize -stages [file join $out_dir stages]

# Reports and netlist
report_results > [file join $out_dir results.rpt]
report_cell_usage -flat > [file join $out_dir cells.rpt]
report_checks -path_count 20 > [file join $out_dir timing.rpt]
write_register_record [file join $out_dir registers.tsv]
write_netlist [file join $out_dir mdp_parser.v]
puts "synthesis: netlist in [file join $out_dir mdp_parser.v]"
