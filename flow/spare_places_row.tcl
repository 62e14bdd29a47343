# Spare group places of the 4.35:1 outline

# Find the regions from the macro row
set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_x1 [microns [$core xMax]]
set core_y0 [microns [$core yMin]]
set core_y1 [microns [$core yMax]]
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

# Place the group centres
# A gate that joins a late path costs about 63 ps plus 2.6 ps for each um
# between it and the pins that it joins, so the groups stand on a grid
# that keeps every register of the strip within 18 um of one (see the
# design specification, Spare cells). The strip gets a column every 24 um
# from the west end to the east end, at a quarter and three quarters of
# its height. The west end adds two groups below the strip's height, and
# the east end a column of four over its full height beside the output
# register. The flip-flops stand in every second group, in a checkerboard
# over the strip, because each group's flip-flops take a branch of the
# ungated clock tree of their own: with two in each of 38 groups the tree
# grew from 441 to 734 buffers and its insertion delay by 47 ps.
set strip_low [expr {$macro_top + 0.25 * ($core_y1 - $macro_top)}]
set strip_high [expr {$macro_top + 0.75 * ($core_y1 - $macro_top)}]
set column_step 24.0
set centres {}
set column 0
for {set x [expr {$row_x0 - 5.0 - $column_step}]} {$x < $row_x1 - 0.5 * $column_step} {set x [expr {$x + $column_step}]} {
    lappend centres [list $x $strip_low [expr {$column % 2 == 0}]]
    lappend centres [list $x $strip_high [expr {$column % 2 == 1}]]
    incr column
}
set west_x [expr {$core_x0 + 0.3 * ($row_x0 - $core_x0)}]
set west_low [expr {$core_y0 + 0.25 * ($core_y1 - $core_y0)}]
lappend centres [list $west_x $west_low 1]
lappend centres [list [expr {$west_x + $column_step}] $west_low 0]
set east_x [expr {($row_x1 + $core_x1) / 2.0}]
foreach step {0.5 1.5 2.5 3.5} {
    lappend centres [list $east_x [expr {$core_y0 + $step * ($core_y1 - $core_y0) / 4.0}] [expr {$step == 0.5 || $step == 2.5}]]
}
