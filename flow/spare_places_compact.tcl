# Spare group places of the smaller outline

# Find the strip and the ends from the macro row
set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_x1 [microns [$core xMax]]
set core_y0 [microns [$core yMin]]
set core_y1 [microns [$core yMax]]
set halo 1.08
set row_x0 $core_x1
set row_x1 $core_x0
set macro_top $core_y0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set row_x0 [expr {min($row_x0, [microns [$box xMin]])}]
    set row_x1 [expr {max($row_x1, [microns [$box xMax]])}]
    set macro_top [expr {max($macro_top, [microns [$box yMax]])}]
}
set strip_y0 [expr {$macro_top + $halo}]

# Grid of a region by wire run
# Reaches here are measured in x plus y, as a wire runs, so a group covers
# a diamond. An even grid of rows and columns keeps every point within the
# reach when half a column step and half a row step add up to it. Each
# region takes the grid with the fewest points.
proc grid_points {x0 x1 y0 y1 reach} {
    set width [expr {$x1 - $x0}]
    set height [expr {$y1 - $y0}]
    if {$width < 14.0 || $height < 1.0} {
        return {}
    }
    set best {}
    for {set rows 1} {$rows <= 16} {incr rows} {
        set half_y [expr {0.5 * $height / $rows}]
        if {$half_y >= $reach} continue
        set columns [expr {int(ceil($width / (2.0 * ($reach - $half_y))))}]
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

# Place the groups over the strip and both ends
# An end narrower than 14 um beside the macros has no rows, since rows
# that short get no taps and are cut, so it takes no group.
# The check's reaches are 18 um at the landing registers and 36 um for a
# new register. The grids aim 1.5 and 2 um inside them, which the
# legalizer's moves of a group's cells and a register's own width take up
# (design specification, Floorplan of the smaller outline).
set landing_reach 16.5
set flop_reach 34.0
set regions [list \
    [list $core_x0 $core_x1 $strip_y0 $core_y1] \
    [list $core_x0 [expr {$row_x0 - $halo}] $core_y0 $strip_y0] \
    [list [expr {$row_x1 + $halo}] $core_x1 $core_y0 $strip_y0]]
set points {}
foreach region $regions {
    lappend points {*}[grid_points {*}$region $landing_reach]
}

# Sample the regions that hold rows every 2 um
set samples {}
foreach region $regions {
    lassign $region x0 x1 y0 y1
    if {$x1 - $x0 < 14.0} continue
    set columns [expr {int(ceil(($x1 - $x0) / 2.0))}]
    set rows [expr {int(ceil(($y1 - $y0) / 2.0))}]
    for {set column 0} {$column <= $columns} {incr column} {
        for {set row 0} {$row <= $rows} {incr row} {
            lappend samples [list [expr {$x0 + $column * ($x1 - $x0) / $columns}] [expr {$y0 + $row * ($y1 - $y0) / $rows}]]
        }
    }
}

# Give flip-flops to the fewest groups that cover every sample
# A new register may lie twice as far as a joining gate. Each group's
# flip-flops take a branch of the ungated clock tree of their own, so the
# groups are picked one at a time, each covering the most samples that are
# still uncovered, until every sample lies within the reach of one.
set covers {}
foreach point $points {
    lassign $point x y
    set covered {}
    set index 0
    foreach sample $samples {
        lassign $sample sample_x sample_y
        if {abs($sample_x - $x) + abs($sample_y - $y) <= $flop_reach} {
            lappend covered $index
        }
        incr index
    }
    lappend covers $covered
}
set uncovered [dict create]
for {set index 0} {$index < [llength $samples]} {incr index} {
    dict set uncovered $index 1
}
set flops {}
while {[dict size $uncovered]} {
    set best -1
    set best_count 0
    set index 0
    foreach covered $covers {
        set count 0
        foreach sample $covered {
            if {[dict exists $uncovered $sample]} {
                incr count
            }
        }
        if {$count > $best_count} {
            set best $index
            set best_count $count
        }
        incr index
    }
    if {$best < 0} {
        error "spares: [dict size $uncovered] samples lie beyond $flop_reach um of every group"
    }
    lappend flops $best
    foreach sample [lindex $covers $best] {
        dict unset uncovered $sample
    }
}

set centres {}
set index 0
foreach point $points {
    lappend centres [list {*}$point [expr {$index in $flops}]]
    incr index
}
puts [format "spares: strip %.2f to %.2f um, ends %.2f and %.2f um, %d groups, %d with flip-flops, %d samples" \
    $strip_y0 $core_y1 [expr {$row_x0 - $core_x0}] [expr {$core_x1 - $row_x1}] [llength $centres] [llength $flops] [llength $samples]]
