# Session setup after placement

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] path_classes.tcl]
file mkdir [file join $flow_run reports]

# Read the slow and fast corners
# The SRAM has a typical view only, so both corners take it and the SDC
# derates it.
proc read_corner_libraries {} {
    global kit
    define_corners SS FF
    foreach corner {SS FF} {
        foreach lib [concat $kit(libs,$corner) $kit(macro_libs)] {
            read_liberty -corner $corner $lib
        }
    }
}

# Open a stage at both corners, with clock wires priced on M5
# Behind the tree the constraints are read with ::clock_tree_built set,
# so that clocks are propagated and port delays follow the tree.
proc open_corner_stage {name {tree_built 1}} {
    global flow_run
    set ::clock_tree_built $tree_built
    read_db [file join $flow_run $name.odb]
    read_corner_libraries
    read_constraints
    set_wire_rc -clock -layer M5
}

proc save_layout {name} {
    global flow_run
    save_stage $name
    write_def [file join $flow_run $name.def]
    puts "flow: wrote $name.def"
}

proc fakeram_instances {} {
    set found {}
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
            lappend found $inst
        }
    }
    return [lsort -dictionary -index 0 [lmap inst $found {list [$inst getName] $inst}]]
}

# Timing summary of a stage at both corners
proc report_stage_timing {stage} {
    global flow_run
    set report_dir [file join $flow_run reports]
    file mkdir $report_dir
    set path [file join $report_dir $stage.rpt]
    report_tns > $path
    report_wns >> $path
    report_worst_slack -max >> $path
    report_worst_slack -min >> $path
    report_checks -path_delay max -group_path_count 5 -format end >> $path
    report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $path
    report_checks -path_delay min -group_path_count 5 -format end >> $path
    report_checks -path_delay min -fields {slew cap} -digits 1 >> $path
    report_clock_skew >> $path
    report_clock_skew -hold >> $path
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $path
    write_path_endpoints [file join $report_dir ${stage}_endpoints.txt]
    puts "flow: $stage setup [format %.1f [sta::worst_slack -max]] ps, tns [format %.1f [sta::total_negative_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps"
}

# Check that every switching port meets only buffers and inverters
proc check_port_buffers {} {
    set bare {}
    foreach bterm [[block] getBTerms] {
        set net [$bterm getNet]
        if {[$net getSigType] in {POWER GROUND CLOCK}} continue
        foreach iterm [$net getITerms] {
            if {[$bterm getIoType] ne "INPUT" && ![$iterm isOutputSignal]} continue
            if {![regexp {^(BUF|INV|HB|CKINV)} [[[$iterm getInst] getMaster] getName]]} {
                lappend bare [$bterm getName]
                break
            }
        }
    }
    if {[llength $bare]} {
        error "flow: [llength $bare] ports meet logic without a buffer: [lrange $bare 0 9]"
    }
    puts "flow: every port meets a buffer or an inverter"
}

# Repair slew and load on every net, test controls included
# The timer skips limits on nets that case analysis holds constant, such
# as the scan enable tree, which sign-off still checks. Lift the case
# analysis for the repair and read the constraints again after it.
proc repair_all_nets {margin} {
    foreach port {scan_en test_mode} {
        unset_case_analysis [get_ports $port]
    }
    source $::env(REPAIR_DESIGN_HOOK)
    repair_design {*}$repair_design_options -slew_margin $margin -cap_margin $margin
    read_sdc $::env(FLOW_SDC)
}

# Repair the reset pins' paths through the test bypass
# Functional case analysis holds test_mode at 0, so the paths that the
# reset pins take through the bypass to every register are timed in shift
# mode alone, against the same one-period bound. Hold test_mode at 1 for a
# setup repair, with the functional clocks, so that these paths are
# repaired and the rest keeps its functional timing, then read the
# constraints again.
proc repair_bypass_setup {margin} {
    set_case_analysis 1 [get_ports test_mode]
    puts "flow: reset bypass setup [format %.1f [sta::worst_slack -max]] ps"
    repair_timing -setup -setup_margin $margin
    read_sdc $::env(FLOW_SDC)
}
