# Spare cell groups

# A group holds the mix of flow/spare_cells.txt, laid out as a small block
# of rows around its centre. Every input is tied low by one of the group's
# own TIELO cells and every output is left open. The flip-flops' clock pins
# join core_clk, so that the tree builder balances them with the registers
# and a later metal change finds them already clocked.
set block [block]
set db [ord::get_db]
set mix_file [file join [file dirname [info script]] spare_cells.txt]
set mix {}
set handle [open $mix_file]
foreach line [split [read $handle] \n] {
    set line [string trim $line]
    if {$line eq "" || [string match #* $line]} continue
    lassign $line master_name count where
    if {[$db findMaster $master_name] eq "NULL"} {
        error "spares: no master $master_name"
    }
    if {$where ni {"" alternate}} {
        error "spares: $master_name given for '$where', not every or alternate groups"
    }
    lappend mix $master_name $count [expr {$where eq "alternate"}]
}
close $handle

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

# Build each group
set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set rows_per_group 4
set clock_net [[$block findBTerm core_clk] getNet]
set group 0
set spare_count 0
foreach centre $centres {
    lassign $centre centre_x centre_y with_alternate
    set prefix [format spare_g%02d $group]
    set cells {}
    set ties {}
    foreach {master_name count alternate} $mix {
        if {$alternate && !$with_alternate} continue
        set base [regsub {_ASAP7_75t_\w+$} $master_name ""]
        for {set index 0} {$index < $count} {incr index} {
            set inst [odb::dbInst_create $block [$db findMaster $master_name] ${prefix}_${base}_$index]
            if {[string match TIELO* $master_name]} {
                set net [odb::dbNet_create $block ${prefix}_tie_low_$index]
                [$inst findITerm L] connect $net
                lappend ties $net
            }
            lappend cells $inst
        }
    }

    # Tie every input, spreading the loads over the group's TIELO cells
    set load 0
    foreach inst $cells {
        foreach iterm [$inst getITerms] {
            if {[$iterm isSpecial] || ![$iterm isInputSignal]} continue
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "CLK"} {
                $iterm connect $clock_net
                continue
            }
            $iterm connect [lindex $ties [expr {$load % [llength $ties]}]]
            incr load
        }
        if {![string match SDF* [[$inst getMaster] getName]]} {
            $inst setDoNotTouch 1
        }
    }
    foreach net $ties {
        $net setDoNotTouch 1
    }

    # Lay the cells out in rows around the centre
    set row_width 0.0
    foreach inst $cells {
        set row_width [expr {$row_width + [microns [[$inst getMaster] getWidth]]}]
    }
    set row_width [expr {$row_width / $rows_per_group}]
    set x [expr {$centre_x - $row_width / 2.0}]
    set y [expr {$centre_y - $rows_per_group * $row_height / 2.0}]
    foreach inst $cells {
        $inst setLocation [dbu $x] [dbu $y]
        $inst setPlacementStatus PLACED
        set x [expr {$x + [microns [[$inst getMaster] getWidth]]}]
        if {$x > $centre_x + $row_width / 2.0} {
            set x [expr {$centre_x - $row_width / 2.0}]
            set y [expr {$y + $row_height}]
        }
    }
    puts [format "spares: %s at %.1f %.1f, %d cells on %d tie cells" $prefix $centre_x $centre_y [llength $cells] [llength $ties]]
    incr spare_count [llength $cells]
    incr group
}
global_connect
puts "spares: $group groups, $spare_count cells"

# Hold the spares where they are once legalized
proc fix_spares {} {
    set fixed 0
    foreach inst [[block] getInsts] {
        if {[string match spare_* [$inst getName]]} {
            $inst setPlacementStatus FIRM
            incr fixed
        }
    }
    puts "spares: $fixed cells held in place"
}
