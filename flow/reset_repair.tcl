# Reset bound repair in shift mode

# Read the layout tool's options for this repair
source $::env(RESET_REPAIR_HOOK)

proc reset_pin_slack {} {
    set paths [find_timing_paths -path_delay max -from [get_ports {core_rst_n tod_rst_n}] -group_path_count 1]
    return [get_property [lindex $paths 0] slack]
}

# Repair the reset pins' bound under the shift constraints
# At the 10 ns scan period the one-period bounds from the reset pins are
# the only tight paths, so this repair sizes the pin side of each bypass
# and the reset branches behind it for them. It never sizes a cell down or
# removes a buffer, and with the hook's options it changes only the cells
# of paths that miss, because at that period it would otherwise give the
# functional paths' slack away for area.
proc repair_reset_bound {margin} {
    read_sdc $::env(FLOW_SHIFT_SDC)
    set slack [reset_pin_slack]
    if {$slack < $margin} {
        puts "flow: shift reset bound [format %.1f $slack] ps, repairing to $margin ps"
        repair_timing -setup -setup_margin $margin -skip_size_down -skip_buffer_removal {*}$::reset_repair_options
        set slack [reset_pin_slack]
    }
    puts "flow: shift reset bound [format %.1f $slack] ps"
    read_sdc $::env(FLOW_SDC)
}
