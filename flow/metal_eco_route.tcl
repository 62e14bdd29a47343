# Metal-only ECO routing

source [file join [file dirname [info script]] common.tcl]
set report_dir [file join $flow_run reports]
file mkdir $report_dir
set held_path [file join $flow_run held.def]
set scratch_path [file join $flow_run scratch.def]
file delete -force $held_path $scratch_path [file join $flow_run released_nets.txt]
set start_time [clock milliseconds]

# Read the patched layout
read_lef $kit(tech_lef)
foreach lef [concat $kit(cell_lefs) $kit(macro_lefs)] {
    read_lef $lef
}
read_def [file join $flow_run patched.def]

# Read the touched nets
set touched [dict create]
set channel [open [file join $flow_run touched_nets.txt]]
foreach name [split [string trim [read $channel]] \n] {
    if {[[block] findNet $name] eq "NULL"} {
        error "metal eco: touched net $name is not in the patched layout"
    }
    dict set touched $name 1
}
close $channel

# Hold every other net as special wiring
# The router moves regular wires of nets that it does not route, so each
# held net becomes special, with its segments, patches and vias copied
# into special wiring. The shape iterator is the one reader of a wire
# that returns the patches too. Held nets without wiring are made special
# as well, so that the router leaves them unrouted.
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
set held_count 0
set box_count 0
foreach net [[block] getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set swire [odb::dbSWire_create $net ROUTED]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                lassign [$shape getViaXY] x y
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                odb::dbSBox_create $swire $via $x $y NONE
            } else {
                odb::dbSBox_create $swire [$shape getTechLayer] \
                    [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
            incr box_count
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held_count
}
puts "metal eco: $held_count nets held, $box_count shapes made special, [dict size $touched] nets to route"
write_def $held_path

# Route the touched nets on M2 to M7
# Global routing sees the held wiring as blockages and can find no room
# where the channel is full, so its overflow is accepted and left to the
# detailed router.
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -allow_congestion -verbose \
    -congestion_report_file [file join $report_dir congestion.rpt]
set drc_path [file join $report_dir route_drc.rpt]
detailed_route \
    -bottom_routing_layer M2 \
    -top_routing_layer M7 \
    -output_drc $drc_path

# Release the held nets where the router could not close
# A spare's pins can sit under held wiring with no free track between
# them. The held nets whose wiring lies within 1 um of a violation then
# lose it and are routed again with the touched nets, still in metal
# alone. They are listed for the splice, which takes their new wiring,
# and the held layout is written again without them.
set released {}
set channel [open $drc_path]
set places [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} [read $channel]]
close $channel
if {[llength $places]} {
    set windows {}
    foreach {match x0 y0 x1 y1} $places {
        lappend windows [list [dbu [expr {$x0 - 1.0}]] [dbu [expr {$y0 - 1.0}]] [dbu [expr {$x1 + 1.0}]] [dbu [expr {$y1 + 1.0}]]]
    }
    foreach net [[block] getNets] {
        if {![$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK} || [dict exists $touched [$net getName]]} continue
        set near 0
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                foreach window $windows {
                    lassign $window wx0 wy0 wx1 wy1
                    if {[$box xMax] >= $wx0 && [$box xMin] <= $wx1 && [$box yMax] >= $wy0 && [$box yMin] <= $wy1} {
                        set near 1
                    }
                }
            }
        }
        if {!$near} continue
        foreach swire [$net getSWires] {
            odb::dbSWire_destroy $swire
        }
        $net clearSpecial
        lappend released [$net getName]
    }
    puts "metal eco: [expr {[llength $places] / 5}] violations left, [llength $released] held nets near them released"
    write_def $held_path
    global_route -allow_congestion -verbose
    detailed_route \
        -bottom_routing_layer M2 \
        -top_routing_layer M7 \
        -output_drc $drc_path
}
set channel [open [file join $flow_run released_nets.txt] w]
puts -nonewline $channel [join [lmap name $released {string cat $name \n}] ""]
close $channel

write_def $scratch_path
puts "metal eco: route step took [format %.1f [expr {([clock milliseconds] - $start_time) / 1000.0}]] s"
