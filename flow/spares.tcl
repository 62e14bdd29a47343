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

# Place the group centres
# The places are the outline's own (FLOW_SPARE_PLACES). Each centre is
# {x y with_alternate}.
source $::env(FLOW_SPARE_PLACES)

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
