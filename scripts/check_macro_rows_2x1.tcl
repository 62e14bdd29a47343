# Macro rows of the 2:1 outline

# Collect the macros
set arrangement [expr {[info exists ::env(FLOW_MACRO_ARRANGEMENT)] ? $::env(FLOW_MACRO_ARRANGEMENT) : "edges"}]
set grid_step 2.16
set rams {}
foreach inst $macros {
    if {[[$inst getMaster] getName] eq $macro_master} {
        set box [$inst getBBox]
        lappend rams [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] [$inst getOrient] [$inst getName]]
    }
}
verdict [expr {[llength $rams] == $macro_count && [llength $macros] == $macro_count}] \
    "[llength $rams] $macro_master macros of [llength $macros] ($macro_count expected)"

# Split them into the south and the north row
set south {}
set north {}
foreach ram $rams {
    if {[lindex $ram 1] < $core_y0 + 0.5 * $core_height - 21.0} {
        lappend south $ram
    } else {
        lappend north $ram
    }
}
set south [lsort -real -index 0 $south]
set north [lsort -real -index 0 $north]
verdict [expr {[llength $south] == 8 && [llength $north] == 8}] \
    "two rows of eight macros ([llength $south] south, [llength $north] north)"

# Check each row's place, orientation, banks and pairs
set rows_ok 1
set bank_ok 1
set pair_ok 1
set channels {}
foreach {row_name row first_bank} [list south $south 0 north $north 2] {
    set index 0
    set row_y0 [lindex $row 0 1]
    set row_y1 [lindex $row 0 3]
    if {$row_name eq "south"} {
        set place_ok [expr {abs($row_y0 - $core_y0) <= 0.01}]
    } elseif {$arrangement eq "stacked"} {
        set gap [expr {$row_y0 - [lindex $south 0 3]}]
        set place_ok [expr {$gap >= -0.01 && $gap < $grid_step}]
    } else {
        set gap [expr {$core_y1 - $row_y1}]
        set place_ok [expr {$gap >= -0.01 && $gap < $grid_step}]
    }
    if {!$place_ok} {
        set rows_ok 0
        puts [format "     the %s row stands at y %.3f to %.3f" $row_name $row_y0 $row_y1]
    }
    foreach ram $row {
        lassign $ram x0 y0 x1 y1 orient name
        if {abs($y0 - $row_y0) > 0.01} {
            set rows_ok 0
            puts "     $name is at y $y0, off the $row_name row"
        }
        if {$orient ni {R0 MY}} {
            set rows_ok 0
            puts "     $name has orientation $orient"
        }
        if {![regexp {g_bank\\?\[(\d+)\\?\]} $name -> bank] || $bank != $first_bank + $index / 4} {
            set bank_ok 0
            puts "     $name is in place $index of the $row_name row"
        }
        # Pairs face each other: the west macro mirrored, the east one upright
        set expected [expr {$index % 2 == 0 ? "MY" : "R0"}]
        if {$orient ne $expected} {
            set pair_ok 0
        }
        if {$index % 2 == 1} {
            set west_edge [lindex $row [expr {$index - 1}] 2]
            if {abs($x0 - $west_edge - $pin_channel) > 0.05} {
                set pair_ok 0
                puts [format "     pin channel before %s is %.2f um" $name [expr {$x0 - $west_edge}]]
            }
            lappend channels [list $west_edge $x0 $y0 $y1]
        } elseif {$index > 0} {
            set west_edge [lindex $row [expr {$index - 1}] 2]
            if {abs($x0 - $west_edge) > 0.05} {
                set pair_ok 0
                puts [format "     %s does not abut its neighbour (gap %.2f um)" $name [expr {$x0 - $west_edge}]]
            }
        }
        incr index
    }
}
set columns_ok [expr {abs([lindex $south 0 0] - [lindex $north 0 0]) <= 0.01}]
verdict [expr {$rows_ok && $columns_ok}] \
    "macros upright (N or FN) in two rows over the same columns, $arrangement (south row on the core edge)"
verdict $bank_ok "banks 0 and 1 west to east in the south row, banks 2 and 3 in the north row"
verdict $pair_ok "mirrored pairs across $pin_channel um pin channels, backs abutting"

# Regions for the density check
# The band is the logic between the rows, or above them when stacked. Each
# column of two banks gets its part of the band, and the two ends are full
# height.
set row_x0 [lindex $south 0 0]
set row_x1 [lindex $south end 2]
if {$arrangement eq "stacked"} {
    set band_y0 [lindex $north 0 3]
    set band_y1 $core_y1
} else {
    set band_y0 [lindex $south 0 3]
    set band_y1 [lindex $north 0 1]
}
set regions [list [list "west end" $core_x0 $row_x0 $core_y0 $core_y1]]
foreach column {0 1} {
    set x0 [lindex $south [expr {4 * $column}] 0]
    set x1 [lindex $south [expr {4 * $column + 3}] 2]
    lappend regions [list "band at banks $column and [expr {$column + 2}]" $x0 $x1 $band_y0 $band_y1]
}
lappend regions [list "east end" $row_x1 $core_x1 $core_y0 $core_y1]
