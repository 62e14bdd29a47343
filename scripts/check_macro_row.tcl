# Macro row of the 4.35:1 outline

# Macro row
set rams {}
foreach inst $macros {
    if {[[$inst getMaster] getName] eq $macro_master} {
        set box [$inst getBBox]
        lappend rams [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] [$inst getOrient] [$inst getName]]
    }
}
verdict [expr {[llength $rams] == $macro_count && [llength $macros] == $macro_count}] \
    "[llength $rams] $macro_master macros of [llength $macros] ($macro_count expected)"
set rams [lsort -real -index 0 $rams]
set row_ok 1
set bank_ok 1
set pair_ok 1
set index 0
set channels {}
foreach ram $rams {
    lassign $ram x0 y0 x1 y1 orient name
    if {abs($y0 - $core_y0) > 0.01} {
        set row_ok 0
        puts "     $name is at y $y0, not on the south core edge"
    }
    if {$orient ni {R0 MY}} {
        set row_ok 0
        puts "     $name has orientation $orient"
    }
    if {![regexp {g_bank\\?\[(\d+)\\?\]} $name -> bank] || $bank != $index / 4} {
        set bank_ok 0
        puts "     $name is in place $index of the row"
    }
    # Pairs face each other: the west macro mirrored, the east one upright
    set expected [expr {$index % 2 == 0 ? "MY" : "R0"}]
    if {$orient ne $expected} {
        set pair_ok 0
    }
    if {$index % 2 == 1} {
        set west_edge [lindex $rams [expr {$index - 1}] 2]
        if {abs($x0 - $west_edge - $pin_channel) > 0.05} {
            set pair_ok 0
            puts [format "     pin channel before %s is %.2f um" $name [expr {$x0 - $west_edge}]]
        }
        lappend channels [list $west_edge $x0 $core_y0 $y1]
    } elseif {$index > 0} {
        set west_edge [lindex $rams [expr {$index - 1}] 2]
        if {abs($x0 - $west_edge) > 0.05} {
            set pair_ok 0
            puts [format "     %s does not abut its neighbour (gap %.2f um)" $name [expr {$x0 - $west_edge}]]
        }
    }
    incr index
}
verdict $row_ok "macros upright (N or FN) in one row on the south core edge"
verdict $bank_ok "banks 0 to 3 from west to east"
verdict $pair_ok "mirrored pairs across $pin_channel um pin channels, backs abutting"

# Regions for the density check
set row_x0 [lindex $rams 0 0]
set row_x1 [lindex $rams end 2]
set row_top [lindex $rams 0 3]
set regions [list [list "west end" $core_x0 $row_x0 $core_y0 $core_y1]]
for {set bank 0} {$bank < 4} {incr bank} {
    set x0 [lindex $rams [expr {4 * $bank}] 0]
    set x1 [lindex $rams [expr {4 * $bank + 3}] 2]
    lappend regions [list "strip above bank $bank" $x0 $x1 $row_top $core_y1]
}
lappend regions [list "east end" $row_x1 $core_x1 $core_y0 $core_y1]
