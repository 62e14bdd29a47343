# Hold slack of every endpoint at one corner, as a flow stage timed it
#
# Opens a saved stage of a flow root as the stage itself did (both
# corners, functional constraints, clock wires priced on M5), takes the
# parasitics from the stage's global routes when HOLD_STAGE_PARASITICS is
# global_routing (placement estimates otherwise), and writes one line per
# endpoint: its worst hold slack in ps at HOLD_STAGE_CORNER and the pin.
# The hold classification compares it with the sign-off's own slack.

source [file join [file dirname [info script]] corners.tcl]

set stage $::env(HOLD_STAGE)
set corner $::env(HOLD_STAGE_CORNER)
set parasitics $::env(HOLD_STAGE_PARASITICS)
set out $::env(HOLD_STAGE_OUT)

open_corner_stage $stage
if {$parasitics eq "global_routing"} {
    # A stage saved after global routing keeps its routes as guides, which
    # the router reads back before the wires are priced.
    global_route -start_incremental
    global_route -end_incremental
    estimate_parasitics -global_routing
} elseif {$parasitics eq "placement"} {
    estimate_parasitics -placement
} else {
    error "hold stage: parasitics must be global_routing or placement, not $parasitics"
}
# Read the constraints again on these wires, as the stage's repairs did:
# the port delays take the register nearest the mean clock arrival as
# their reference, and that register is picked when the file is read.
read_sdc $::env(FLOW_SDC)
puts "hold stage: $stage at $corner, worst hold [format %.2f [sta::worst_slack -min]] ps over both corners"

set ends [find_timing_paths -path_delay min -scenes $corner -group_path_count 10000000 -endpoint_path_count 1]
set channel [open $out w]
puts $channel "# slack_ps\tendpoint"
set count 0
foreach end $ends {
    puts $channel [format "%.3f\t%s" [expr {[$end slack] * 1e12}] [get_full_name [$end pin]]]
    incr count
}
close $channel
if {!$count} {
    error "hold stage: no endpoints timed"
}
puts "hold stage: $count endpoints written to $out"
