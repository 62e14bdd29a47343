# Layout session setup

source $::env(FLOW_KIT)
set flow_run $::env(FLOW_RUN)

proc read_timing_libraries {} {
    global kit
    foreach lib [concat $kit(libs,SS) $kit(macro_libs)] {
        read_liberty $lib
    }
}

proc read_constraints {} {
    global kit
    read_sdc $::env(FLOW_SDC)
    source $kit(rc)
    # Give M8 and M9 a resistance, which the kit lacks and the drop
    # analysis needs (PSM-0021).
    set_layer_rc -layer M8 -resistance 0.01
    set_layer_rc -layer M9 -resistance 0.01
}

# Open the database of an earlier stage with its libraries and constraints.
proc open_stage {name} {
    global flow_run
    read_db [file join $flow_run $name.odb]
    read_timing_libraries
    read_constraints
}

proc save_stage {name} {
    global flow_run
    write_db [file join $flow_run $name.odb]
    puts "flow: wrote $name.odb"
}

proc block {} {
    return [[[ord::get_db] getChip] getBlock]
}

proc microns {dbu} {
    return [expr {double($dbu) / [[ord::get_db] getDbuPerMicron]}]
}

proc dbu {microns} {
    return [expr {round($microns * [[ord::get_db] getDbuPerMicron])}]
}
