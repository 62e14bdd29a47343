# Reports of the placed design

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] path_classes.tcl]
open_stage 4_place
set report_dir [file join $flow_run reports]
file mkdir $report_dir
set block [block]

# Regions of the floorplan
# The macro row is found from the SRAMs; the strip above each bank spans
# that bank's four macros, and the two ends are full height.
set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_x1 [microns [$core xMax]]
set core_y0 [microns [$core yMin]]
set core_y1 [microns [$core yMax]]
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
        set box [$inst getBBox]
        lappend srams [list [microns [$box xMin]] [microns [$box xMax]] [microns [$box yMax]]]
    }
}
set srams [lsort -real -index 0 $srams]
set row_x0 [lindex $srams 0 0]
set row_x1 [lindex $srams end 1]
set row_top [tcl::mathfunc::max {*}[lmap sram $srams {lindex $sram 2}]]
set regions [list [list "west end" $core_x0 $core_y0 $row_x0 $core_y1]]
for {set bank 0} {$bank < 4} {incr bank} {
    set x0 [lindex $srams [expr {4 * $bank}] 0]
    set x1 [lindex $srams [expr {4 * $bank + 3}] 1]
    lappend regions [list "strip above bank $bank" $x0 $row_top $x1 $core_y1]
}
lappend regions [list "east end" $row_x1 $core_y0 $core_x1 $core_y1]

# The 2:1 outline's two rows leave a band between them, or above them when
# stacked, which each column of two banks divides.
if {$::env(FLOW_MACRO_ARRANGEMENT) ne ""} {
    set bottoms [lsort -real -unique [lmap sram $srams {expr {[lindex $sram 2] - 42.0}}]]
    set tops [lsort -real -unique [lmap sram $srams {lindex $sram 2}]]
    if {$::env(FLOW_MACRO_ARRANGEMENT) eq "stacked"} {
        set band [list [lindex $tops end] $core_y1]
    } else {
        set band [list [lindex $tops 0] [lindex $bottoms end]]
    }
    set columns [lsort -real -unique [lmap sram $srams {lindex $sram 0}]]
    set regions [list [list "west end" $core_x0 $core_y0 $row_x0 $core_y1]]
    foreach column {0 1} {
        set x0 [lindex $columns [expr {4 * $column}]]
        set x1 [expr {[lindex $columns [expr {4 * $column + 3}]] + 16.72}]
        lappend regions [list "band at banks $column and [expr {$column + 2}]" $x0 [lindex $band 0] $x1 [lindex $band 1]]
    }
    lappend regions [list "east end" $row_x1 $core_y0 $core_x1 $core_y1]
}

# Cell area in each region, against its placeable area
proc overlap {a0 a1 b0 b1} {
    expr {max(0.0, min($a1, $b1) - max($a0, $b0))}
}
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
set blockages {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blockages [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
set channel [open [file join $report_dir density.rpt] w]
puts $channel [format "%-22s %8s %8s %8s %8s %9s %7s" region x0 x1 y0 y1 "area um2" density]
foreach region $regions {
    lassign $region name x0 y0 x1 y1
    set free 0.0
    foreach row $rows {
        lassign $row rx0 ry0 rx1 ry1
        set free [expr {$free + [overlap $x0 $x1 $rx0 $rx1] * [overlap $y0 $y1 $ry0 $ry1]}]
    }
    set used 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set box [$inst getBBox]
        set used [expr {$used + [overlap $x0 $x1 [microns [$box xMin]] [microns [$box xMax]]] \
            * [overlap $y0 $y1 [microns [$box yMin]] [microns [$box yMax]]]}]
    }
    puts $channel [format "%-22s %8.2f %8.2f %8.2f %8.2f %9.1f %6.1f%%" \
        $name $x0 $x1 $y0 $y1 $free [expr {$free > 0 ? 100.0 * $used / $free : 0}]]
}

# Whole core
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
puts $channel ""
puts $channel [format "die %.2f x %.2f um, core %.2f x %.2f um" \
    [microns [[$block getDieArea] dx]] [microns [[$block getDieArea] dy]] \
    [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}]]
puts $channel [format "cells %d, %.1f um2; macros %.1f um2; utilization %.1f%%" \
    $cells $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
close $channel
set channel [open [file join $report_dir density.rpt]]
puts [read $channel]
close $channel

# Timing at the slow corner, clocks ideal
estimate_parasitics -placement
set timing [file join $report_dir timing.rpt]
report_tns > $timing
report_wns >> $timing
report_worst_slack -max >> $timing
report_worst_slack -min >> $timing
report_checks -path_delay max -group_path_count 10 -format end >> $timing
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $timing
report_checks -path_delay min -group_path_count 5 -format end >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
write_path_endpoints [file join $report_dir 4_place_endpoints.txt]
report_tns
report_wns
puts "flow: wrote density.rpt and timing.rpt"
