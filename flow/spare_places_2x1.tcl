# Spare group places of the 2:1 outline

# Find the band of logic that the macro rows leave
# The band is the widest gap in y between the macros and the core edges,
# each macro widened by its halo: between the rows when they stand on the
# long edges, above them when stacked.
set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_x1 [microns [$core xMax]]
set core_y0 [microns [$core yMin]]
set core_y1 [microns [$core yMax]]
set halo 1.08
set row_x0 $core_x1
set row_x1 $core_x0
set spans {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set row_x0 [expr {min($row_x0, [microns [$box xMin]])}]
    set row_x1 [expr {max($row_x1, [microns [$box xMax]])}]
    lappend spans [list [expr {[microns [$box yMin]] - $halo}] [expr {[microns [$box yMax]] + $halo}]]
}
set band {0 0}
set free_from $core_y0
foreach span [concat [lsort -real -index 0 $spans] [list [list $core_y1 $core_y1]]] {
    lassign $span low high
    if {$low - $free_from > [lindex $band 1] - [lindex $band 0]} {
        set band [list $free_from $low]
    }
    set free_from [expr {max($free_from, $high)}]
}
lassign $band band_y0 band_y1
set band_height [expr {$band_y1 - $band_y0}]

# Place the band's columns
# A gate that joins a late path costs about 63 ps plus 2.6 ps for each um
# between it and the pins that it joins, so every point of the band, where
# the store's write registers and the aligner land, lies within 18 um of a
# group (design specification, Floorplan of the 2:1 outline). Two groups a
# column, at a quarter and three quarters of the band's height, leave a
# column step of 2 sqrt(18^2 - (h/4)^2). The columns run on through both
# ends at the band's height, where the resolver's last stage and the
# ingress and output registers meet it. The flip-flops stand in every
# second group, in a checkerboard, as in the 4.35:1 outline.
set landing_reach 18.0
set band_low [expr {$band_y0 + 0.25 * $band_height}]
set band_high [expr {$band_y0 + 0.75 * $band_height}]
set column_step [expr {0.5 * floor(4.0 * sqrt($landing_reach ** 2 - (0.25 * $band_height) ** 2))}]
set columns [expr {int(ceil(($core_x1 - $core_x0) / $column_step))}]
set column_x0 [expr {($core_x0 + $core_x1 - ($columns - 1) * $column_step) / 2.0}]
set centres {}
for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$column_x0 + $column * $column_step}]
    lappend centres [list $x $band_low [expr {$column % 2 == 0}]]
    lappend centres [list $x $band_high [expr {$column % 2 == 1}]]
}

# Place the ends outside the band
# Landing registers stand in both ends outside the band too: the ingress
# stage's control registers and the configuration unit in the west end
# (on a first layout up to 17 um above and 7 um below the band), the
# output registers over the east end's full height. Every part of the
# ends therefore keeps the 18 um reach, which also gives the rows' 32 um.
# Each part takes the smallest grid of groups whose corners lie within
# the reach of their centres. The flip-flops go only where the 36 um reach
# of a new register asks for them: the smallest such grid over the part,
# each point of it given to the nearest group, the one nearer the band on
# a tie. A checkerboard over the ends would give the ungated clock tree
# four more branches.
proc grid_points {x0 x1 y0 y1 reach} {
    set width [expr {$x1 - $x0}]
    set height [expr {$y1 - $y0}]
    set best {}
    for {set rows 1} {$rows <= 12} {incr rows} {
        set half_y [expr {0.5 * $height / $rows}]
        if {$half_y >= $reach} continue
        set columns [expr {int(ceil($width / (2.0 * sqrt($reach ** 2 - $half_y ** 2))))}]
        if {![llength $best] || $rows * $columns < [lindex $best 0] * [lindex $best 1]} {
            set best [list $rows $columns]
        }
    }
    lassign $best rows columns
    set points {}
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            lappend points [list [expr {$x0 + ($column + 0.5) * $width / $columns}] [expr {$y0 + ($row + 0.5) * $height / $rows}]]
        }
    }
    return $points
}

proc end_groups {x0 x1 y0 y1 band_y reach flop_reach} {
    if {$x1 - $x0 <= 1.0 || $y1 - $y0 <= 1.0} {
        return {}
    }
    set points [grid_points $x0 $x1 $y0 $y1 $reach]
    set flops {}
    foreach point [grid_points $x0 $x1 $y0 $y1 $flop_reach] {
        lassign $point flop_x flop_y
        set nearest 0
        set nearest_distance Inf
        set index 0
        foreach candidate $points {
            lassign $candidate x y
            set distance [expr {hypot($x - $flop_x, $y - $flop_y) + 0.001 * abs($y - $band_y)}]
            if {$distance < $nearest_distance} {
                set nearest $index
                set nearest_distance $distance
            }
            incr index
        }
        lappend flops $nearest
    }
    set groups {}
    set index 0
    foreach point $points {
        lappend groups [list {*}$point [expr {$index in $flops}]]
        incr index
    }
    return $groups
}
set flop_reach 36.0
lappend centres {*}[end_groups $core_x0 [expr {$row_x0 - $halo}] $core_y0 $band_y0 $band_y0 $landing_reach $flop_reach]
lappend centres {*}[end_groups $core_x0 [expr {$row_x0 - $halo}] $band_y1 $core_y1 $band_y1 $landing_reach $flop_reach]
lappend centres {*}[end_groups [expr {$row_x1 + $halo}] $core_x1 $core_y0 $band_y0 $band_y0 $landing_reach $flop_reach]
lappend centres {*}[end_groups [expr {$row_x1 + $halo}] $core_x1 $band_y1 $core_y1 $band_y1 $landing_reach $flop_reach]
set flop_groups 0
foreach centre $centres {
    incr flop_groups [lindex $centre 2]
}
puts [format "spares: band %.2f to %.2f um, %d columns %.1f um apart, %d groups, %d with flip-flops" \
    $band_y0 $band_y1 $columns $column_step [llength $centres] $flop_groups]
