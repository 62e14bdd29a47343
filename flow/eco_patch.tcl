# Functional ECO on the routed release 1.1 database

source [file join [file dirname [info script]] corners.tcl]
set report_dir [file join $flow_run reports]
file mkdir $report_dir
foreach suffix {odb def} {
    file delete -force [file join $flow_run 7_route.$suffix]
}

# Open the start database at both corners
set ::clock_tree_built 1
read_db $::env(ECO_START_DB)
read_corner_libraries
read_constraints
set_wire_rc -clock -layer M5
source $::env(ECO_PATCH)

# Record the start cells and their places
set start_cells {}
foreach inst [[block] getInsts] {
    dict set start_cells [$inst getName] [list [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

# Keep the global routing of every untouched net
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental

# Find a net by name, or make it
proc eco_net {name} {
    set net [[block] findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [block] $name]
    }
    return $net
}

# Add the copied cells
set touched {}
set added {}
foreach item $eco_new_cells {
    lassign $item name master_name pins
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco: no master $master_name"
    }
    set inst [odb::dbInst_create [block] $master $name]
    foreach {pin net_name} $pins {
        [$inst findITerm $pin] connect [eco_net $net_name]
        dict set touched $net_name 1
    }
    lappend added $inst
}

# Move each changed endpoint to its new cone
foreach item $eco_reconnect {
    lassign $item inst_name pin net_name
    set inst [[block] findInst $inst_name]
    if {$inst eq "NULL"} {
        error "eco: no cell $inst_name"
    }
    set iterm [$inst findITerm $pin]
    set old_net [$iterm getNet]
    if {$old_net ne "NULL"} {
        dict set touched [$old_net getName] 1
        $iterm disconnect
    }
    $iterm connect [eco_net $net_name]
    dict set touched $net_name 1
}

# Remove the cells that no longer drive anything
foreach name $eco_removed {
    set inst [[block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no cell $name to remove"
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] 1
        }
    }
    odb::dbInst_destroy $inst
}
global_connect
puts "eco: added [llength $added] cells, moved [llength $eco_reconnect] endpoints, removed [llength $eco_removed] cells"

# Remove the nets left without a pin
set dropped 0
foreach name [dict keys $touched] {
    set net [[block] findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        dict unset touched $name
        odb::dbNet_destroy $net
        incr dropped
    }
}
puts "eco: removed $dropped nets left without a pin"

# Place each new cell at the middle of the placed pins that it meets
# Cells that meet only other new cells follow in later passes.
proc pin_centre {inst placed} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst eq $inst || ![dict exists $placed [$other_inst getName]]} continue
            lassign [$other_inst getLocation] x y
            lappend xs $x
            lappend ys $y
        }
        foreach bterm [$net getBTerms] {
            foreach pin [$bterm getBPins] {
                set box [$pin getBBox]
                lappend xs [$box xMin]
                lappend ys [$box yMin]
            }
        }
    }
    if {[llength $xs] == 0} {
        return {}
    }
    return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

set placed {}
foreach inst [[block] getInsts] {
    if {[$inst isPlaced]} {
        dict set placed [$inst getName] 1
    }
}
set waiting $added
for {set pass 0} {$pass < 20 && [llength $waiting]} {incr pass} {
    set later {}
    set found {}
    foreach inst $waiting {
        set centre [pin_centre $inst $placed]
        if {$centre eq {}} {
            lappend later $inst
        } else {
            dict set found $inst $centre
        }
    }
    dict for {inst centre} $found {
        $inst setLocation {*}$centre
        $inst setPlacementStatus PLACED
        dict set placed [$inst getName] 1
    }
    set waiting $later
}
if {[llength $waiting]} {
    error "eco: [llength $waiting] new cells meet no placed pin"
}

# Legalize the new cells with every start cell locked
set locked {}
foreach inst [[block] getInsts] {
    if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Check that no start cell moved
set moved 0
foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name] && [lrange [dict get $start_cells $name] 0 1] ne [list [$inst getLocation] [$inst getOrient]]} {
        puts "eco: $name moved"
        incr moved
    }
}
if {$moved} {
    error "eco: $moved start cells moved"
}

# Displacement of the new cells from their pin centres
set total 0.0
set worst 0.0
foreach inst $added {
    set centre [pin_centre $inst $placed]
    lassign [$inst getLocation] x y
    set distance [microns [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]]
    set total [expr {$total + $distance}]
    set worst [expr {max($worst, $distance)}]
}
if {[llength $added]} {
    puts [format "eco: new cells lie %.1f um from their pin centres on average, %.1f um at most" \
        [expr {$total / [llength $added]}] $worst]
}
save_stage 6_patch

# Route the touched nets globally and time the patch on those routes
foreach name [dict keys $touched] {
    set net [[block] findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
estimate_parasitics -global_routing
puts [format "eco: placed patch, setup %.1f ps at SS, hold %.1f ps at FF" \
    [sta::worst_slack -max -corner SS] [sta::worst_slack -min -corner FF]]

# Record every cell's master and connections
proc cell_pins {} {
    set cells {}
    foreach inst [[block] getInsts] {
        set pins {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                lappend pins [[$iterm getMTerm] getName] [$net getName]
            }
        }
        dict set cells [$inst getName] [list [[$inst getMaster] getName] $pins]
    }
    return $cells
}

# Repair the new logic with every start cell held
# Only the copied cells are sized, and buffers go on the nets that they
# load, so that no start cell changes or moves. The margin covers the
# difference between global routes and extracted wires.
set margin $::env(ECO_SETUP_MARGIN)
set before [cell_pins]
# Lock the start cells too, since the repair otherwise shifts neighbours
# to make room for its buffers.
set locked {}
foreach inst [[block] getInsts] {
    set status [$inst getPlacementStatus]
    if {[dict exists $start_cells [$inst getName]] && $status ni {FIXED FIRM LOCKED COVER}} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst $status
    }
}
global_route -start_incremental
set_dont_touch [get_cells *]
unset_dont_touch [get_cells eco_cell_*]
repair_design -slew_margin $::env(FLOW_SLEW_MARGIN)
repair_timing -setup -setup_margin $margin -sequence sizeup,swap,buffer
unset_dont_touch [get_cells *]

# Legalize what the repair added or reshaped, with every start cell still locked
foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name] && [lindex [dict get $start_cells $name] 0] ne [$inst getLocation]} {
        puts "eco: the repair moved start cell $name ([[$inst getMaster] getName])"
    }
}
detailed_placement
foreach {inst status} $locked {
    $inst setPlacementStatus $status
}
check_placement -verbose

# Add the nets of every cell that the repair added or changed
set after [cell_pins]
set repaired 0
dict for {name state} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $state} continue
    incr repaired
    foreach {pin net} [lindex $state 1] {
        dict set touched $net 1
    }
    if {[dict exists $before $name]} {
        foreach {pin net} [lindex [dict get $before $name] 1] {
            if {[[block] findNet $net] ne "NULL"} {
                dict set touched $net 1
            }
        }
    }
}
global_route -end_incremental
estimate_parasitics -global_routing
puts [format "eco: repair changed %d cells, setup %.1f ps at SS, hold %.1f ps at FF" \
    $repaired [sta::worst_slack -max -corner SS] [sta::worst_slack -min -corner FF]]

# Check again that no start cell moved
set moved 0
foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name] && [lrange [dict get $start_cells $name] 0 1] ne [list [$inst getLocation] [$inst getOrient]]} {
        puts "eco: start cell $name ([[$inst getMaster] getName]) moved from [lindex [dict get $start_cells $name] 0] to [$inst getLocation]"
        incr moved
    }
}
if {$moved} {
    error "eco: $moved start cells moved in the repair"
}

# Route in detail
set drc_file [file join $report_dir eco_route_drc.rpt]
set route_options [list -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $drc_file]
# A pin crowded by the new cells can lose its access on a net that was
# not touched (DRT-1231). Route every signal net again from its guides in
# that case.
if {[catch {detailed_route {*}$route_options} message]} {
    if {![string match *DRT-1231* $message]} {
        error $message
    }
    puts "eco: a pin lost its access, routing every signal net again"
    foreach net [[block] getNets] {
        if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    detailed_route {*}$route_options
}
set antenna_count [check_antennas -report_file [file join $report_dir eco_antenna.rpt]]
puts "eco: [dict size $touched] nets rerouted, $antenna_count antenna violations"

# Write the touched nets for the report
set channel [open [file join $report_dir eco_rerouted.txt] w]
puts $channel [join [lsort -dictionary [dict keys $touched]] \n]
close $channel
save_layout 7_route
