# Macro rows of the 2:1 outline

# Find the candidate store macros
# Sorted by name, the macros come bank by bank and column by column, so
# four in a row make one bank and eight make one row of four pairs.
set sram_master fakeram_256x64
set srams {}
foreach inst $macros {
    if {[[$inst getMaster] getName] eq $sram_master} {
        lappend srams [list [$inst getName] $inst]
    }
}
set srams [lsort -dictionary -index 0 $srams]
if {[llength $srams] != 16} {
    error "floorplan: expected 16 $sram_master macros, found [llength $srams]"
}
set sram_master_db [$db findMaster $sram_master]
set sram_width [microns [$sram_master_db getWidth]]
set sram_height [microns [$sram_master_db getHeight]]
set channel 10.0
set pair_width [expr {2 * $sram_width + $channel}]
set row_length [expr {4 * $pair_width}]

# Place the two rows in x
# Both rows span the same columns, banks 0 and 2 in the west one and
# banks 1 and 3 in the east one, and leave the east end its width.
set east_end $::env(FLOW_EAST_END_UM)
set row_x [expr {$margin + $core_width - $east_end - $row_length}]
set row_x [expr {$site_width * round($row_x / $site_width)}]
set west_end [expr {$row_x - $margin}]

# Place the two rows in y
# A macro's lower edge stays on the 2.16 um grid on which the rows, the
# sites and the M4 tracks of its pins meet. Along the long edges the rows
# stand on the core edge, which keeps the integration notes' 2.16 um from
# the neighbours. Stacked, the upper row stands one grid step clear of the
# lower one, and the pin channels run through both.
set grid 2.16
set arrangement $::env(FLOW_MACRO_ARRANGEMENT)
set south_y $margin
switch $arrangement {
    edges {
        set north_y [expr {$margin + $grid * floor(($core_height - $sram_height) / $grid)}]
    }
    stacked {
        set north_y [expr {$margin + $grid * ceil($sram_height / $grid)}]
    }
    default {
        error "floorplan: unknown macro arrangement $arrangement"
    }
}
puts [format "flow: %s rows of %.2f um from x %.2f at y %.2f and %.2f, west end %.2f um, east end %.2f um" \
    $arrangement $row_length $row_x $south_y $north_y $west_end [expr {$margin + $core_width - $row_x - $row_length}]]

# Place the pairs
# Each pair faces across a 10 um pin channel (pins are on the macro's left
# edge, so the left one is mirrored) and backs onto the next pair. Both
# rows stay upright, so the read data pins, at the lower end of each pin
# edge, face the logic in the north row.
set channels {}
set index 0
foreach entry $srams {
    lassign $entry name inst
    set row [expr {$index / 8}]
    set pair [expr {($index % 8) / 2}]
    set y [expr {$row == 0 ? $south_y : $north_y}]
    set pair_x [expr {$row_x + $pair * $pair_width}]
    if {$index % 2 == 0} {
        set orient MY
        set x $pair_x
        lappend channels [list [expr {$pair_x + $sram_width}] $y]
    } else {
        set orient R0
        set x [expr {$pair_x + $sram_width + $channel}]
    }
    $inst setOrient $orient
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus FIRM
    puts [format "flow: bank %d  %-60s %s at %.3f %.3f" [expr {$index / 4}] $name \
        [expr {$orient eq "MY" ? "FN" : "N"}] $x $y]
    incr index
}

# Keep cells out of the pin channels
# Rows in a channel are under 14 um long and get no taps, so the channels
# carry routing only. A stacked channel is closed from the lower row's
# foot to the upper row's halo.
set macro_halo 1.08
foreach entry $channels {
    lassign $entry x y
    set y0 $y
    set y1 [expr {$y + $sram_height + $macro_halo}]
    if {$arrangement eq "edges" && $y > $south_y} {
        set y0 [expr {$y - $macro_halo}]
        set y1 [expr {$y + $sram_height}]
    }
    if {$arrangement eq "stacked" && $y == $south_y} {
        set y1 [expr {$north_y}]
    }
    odb::dbBlockage_create $block [dbu $x] [dbu $y0] [dbu [expr {$x + $channel}]] [dbu $y1]
}
