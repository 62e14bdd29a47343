# Worst setup and hold slack from each input, for the port view report
# PORT_VIEWS_PART=views reads the abstract, the timing view and the
# hand-off SDC as the read-back's top does; PORT_VIEWS_PART=flat reads the
# hand-off netlist and parasitics with the read-back's flat constraints.
# Both need the work files that make check-handoff leaves. The output
# has one line per input and side: port, max or min, slack in ps.

set handoff_dir $::env(HANDOFF_DIR)
set part $::env(PORT_VIEWS_PART)
set mode $::env(PORT_VIEWS_MODE)
set corner $::env(PORT_VIEWS_CORNER)
set out_path $::env(PORT_VIEWS_OUT)
source $::env(FLOW_KIT)

proc need {path} {
    if {![file exists $path]} {
        puts "FAIL: missing $path (run make handoff first)"
        exit 1
    }
    return $path
}

switch $part {
    views {
        set top [need [file join $handoff_dir work check_${mode}_$corner mdp_parser_top.v]]
        set view [need [file join $handoff_dir mdp_parser_${mode}_$corner.lib]]
        set sdc [need [file join $handoff_dir mdp_parser_${mode}_$corner.sdc]]
        read_lef $kit(tech_lef)
        read_lef [need [file join $handoff_dir mdp_parser.lef]]
        foreach lib $kit(libs,$corner) {
            read_liberty $lib
        }
        read_liberty $view
        read_verilog $top
        link_design mdp_parser_top
        read_sdc $sdc
    }
    flat {
        set work [file join $handoff_dir work check_flat_${mode}_$corner]
        set sdc [need [file join $work mdp_parser_${mode}_${corner}_flat.sdc]]
        set libs [glob -nocomplain [file join $work *.lib]]
        if {![llength $libs]} {
            puts "FAIL: no library copies in $work (run make handoff first)"
            exit 1
        }
        read_lef $kit(tech_lef)
        foreach lef [concat $kit(cell_lefs) $kit(macro_lefs)] {
            read_lef $lef
        }
        # The read-back's copies of the libraries whose clock gate condition
        # it drops stand in for the kit's own
        set copied [lmap lib $libs { file rootname [file tail $lib] }]
        foreach lib [concat $kit(libs,$corner) $kit(macro_libs)] {
            if {[file rootname [file tail [string map {.gz {}} $lib]]] in $copied} continue
            read_liberty $lib
        }
        foreach lib $libs {
            read_liberty $lib
        }
        read_verilog [need [file join $handoff_dir mdp_parser.v]]
        link_design mdp_parser
        read_sdc $sdc
        set_operating_conditions -analysis_type on_chip_variation
        set ::sta_recovery_removal_checks_enabled 1
        set ::sta_gated_clock_checks_enabled 1
        read_spef [need [file join $handoff_dir mdp_parser.spef]]
    }
    default {
        puts "FAIL: PORT_VIEWS_PART must be views or flat, not $part"
        exit 1
    }
}

set channel [open $out_path.new w]
set lines 0
foreach port [all_inputs] {
    set name [get_full_name $port]
    if {[llength [get_clocks -quiet $name]]} continue
    foreach side {max min} {
        set found [lindex [find_timing_paths -from $port -path_delay $side] 0]
        if {$found eq ""} continue
        puts $channel [format "%s %s %.3f %s" $name $side [get_property $found slack] \
            [get_full_name [get_property $found endpoint]]]
        incr lines
    }
}
close $channel
file rename -force $out_path.new $out_path
puts "port views: $part, $mode at $corner, $lines lines in $out_path"
