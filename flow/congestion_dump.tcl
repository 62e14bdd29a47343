# Global route usage per gcell

set db_file $::env(CONGESTION_DB)
set out_file $::env(CONGESTION_OUT)
read_db $db_file
set block [ord::get_db_block]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
    error "congestion: $db_file holds no gcell grid; it must be saved after global routing"
}
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]

# Write the die, the gcell edges and the macros
set channel [open $out_file.new w]
set die [$block getDieArea]
puts $channel "dbu [$block getDbUnitsPerMicron]"
puts $channel "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
puts $channel "grid_x $grid_x"
puts $channel "grid_y $grid_y"
set spare_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        puts $channel "macro [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    } elseif {[regexp {^spare_g(\d+)_} [$inst getName] -> group]} {
        set box [$inst getBBox]
        if {[dict exists $spare_boxes $group]} {
            lassign [dict get $spare_boxes $group] x0 y0 x1 y1
            dict set spare_boxes $group [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
        } else {
            dict set spare_boxes $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}
dict for {group box} $spare_boxes {
    puts $channel "spares $box"
}

# Write the routing keep-outs, once for all their layers
set keep_outs {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {$corners ni $keep_outs} {
        lappend keep_outs $corners
        puts $channel "keepout $corners"
    }
}

# Write usage and capacity of every routing layer that has tracks here
set total_usage 0.0
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    set name [$layer getName]
    set direction [$layer getDirection]
    set layer_usage 0.0
    set layer_capacity 0.0
    set rows {}
    for {set x 0} {$x < [llength $grid_x]} {incr x} {
        for {set y 0} {$y < [llength $grid_y]} {incr y} {
            set usage [$grid getUsage $layer $x $y]
            set capacity [$grid getCapacity $layer $x $y]
            if {$usage == 0 && $capacity == 0} continue
            lappend rows "$x $y $usage $capacity"
            set layer_usage [expr {$layer_usage + $usage}]
            set layer_capacity [expr {$layer_capacity + $capacity}]
        }
    }
    if {![llength $rows]} continue
    puts $channel "layer $name $direction"
    puts $channel [join $rows \n]
    set total_usage [expr {$total_usage + $layer_usage}]
    puts [format "congestion: %-3s %-10s usage %9.0f, capacity %9.0f, %5.1f%%" $name $direction \
        $layer_usage $layer_capacity [expr {$layer_capacity > 0 ? 100.0 * $layer_usage / $layer_capacity : 0}]]
}
close $channel
if {$total_usage == 0} {
    file delete $out_file.new
    error "congestion: the gcell grid of $db_file holds no usage"
}
file rename -force $out_file.new $out_file
puts "congestion: wrote $out_file, [llength $grid_x] by [llength $grid_y] gcells"
