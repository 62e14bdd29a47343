# Setup repair on misses

# Repair setup only where a path misses the margin
# On a design that meets it, the repair still resizes cells and rebuilds
# cones of logic all over the design, on paths that met. The reset
# bypass paths are timed with test_mode at 1 for the check, as in their
# repair.
proc repair_setup_misses {margin} {
    if {[sta::worst_slack -max] < $margin} {
        repair_timing -setup -setup_margin $margin
    } else {
        puts "flow: setup [format %.1f [sta::worst_slack -max]] ps meets the margin, no repair"
    }
    set_case_analysis 1 [get_ports test_mode]
    set bypass_slack [sta::worst_slack -max]
    read_sdc $::env(FLOW_SDC)
    if {$bypass_slack < $margin} {
        repair_bypass_setup $margin
    } else {
        puts "flow: reset bypass setup [format %.1f $bypass_slack] ps meets the margin, no repair"
    }
}
