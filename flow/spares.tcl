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
    lassign $line master_name count
    if {[$db findMaster $master_name] eq "NULL"} {
        error "spares: no master $master_name"
    }
    lappend mix $master_name $count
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
set bank_width [expr {($row_x1 - $row_x0) / 4.0}]

# Place the group centres
# Two rows of groups run along the strip above the macros, at a quarter
# and three quarters of its height. The strip above bank 0 is the densest
# region, so it gets no group and is reached from the groups that flank
# it, at the east edge of the west end and the west edge of bank 1. The
# rest of the strip has a column every 50 um, the west end one more
# column near the pins, and the east end one group below the strip.
set strip_low [expr {$macro_top + 0.25 * ($core_y1 - $macro_top)}]
set strip_high [expr {$macro_top + 0.75 * ($core_y1 - $macro_top)}]
set west_mid [expr {($core_y0 + $core_y1) / 2.0}]
set centres {}
foreach y [list [expr {$core_y0 + 0.25 * ($core_y1 - $core_y0)}] [expr {$core_y0 + 0.75 * ($core_y1 - $core_y0)}]] {
    lappend centres [list [expr {$core_x0 + 0.3 * ($row_x0 - $core_x0)}] $y]
}
foreach y [list $strip_low $strip_high] {
    lappend centres [list [expr {$row_x0 - 5.0}] $y]
}
set column_step 50.0
for {set x [expr {$row_x0 + $bank_width + 5.0}]} {$x < $row_x1} {set x [expr {$x + $column_step}]} {
    foreach y [list $strip_low $strip_high] {
        lappend centres [list $x $y]
    }
}
lappend centres [list [expr {($row_x1 + $core_x1) / 2.0}] [expr {($core_y0 + $macro_top) / 2.0}]]

# Build each group
set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set rows_per_group 4
set clock_net [[$block findBTerm core_clk] getNet]
set group 0
set spare_count 0
foreach centre $centres {
    lassign $centre centre_x centre_y
    set prefix [format spare_g%02d $group]
    set cells {}
    set ties {}
    foreach {master_name count} $mix {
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
