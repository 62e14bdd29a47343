# Macro row of the 4.35:1 outline

# Place the candidate store macros
# Sorted by name, the macros come bank by bank and column by column, so
# four in a row make one bank. Each pair faces across a 10 um pin channel
# (pins are on the macro's left edge, so the left one is mirrored) and
# backs onto the next pair.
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
set row_length [expr {8 * $pair_width}]
set east_end $::env(FLOW_EAST_END_UM)
set row_x [expr {$margin + $core_width - $east_end - $row_length}]
set row_x [expr {$site_width * round($row_x / $site_width)}]
set row_y $margin
set west_end [expr {$row_x - $margin}]
puts [format "flow: macro row %.2f um from x %.2f, west end %.2f um, east end %.2f um" \
    $row_length $row_x $west_end [expr {$margin + $core_width - $row_x - $row_length}]]
if {$west_end < $east_end} {
    error "floorplan: the west end ($west_end um) is narrower than the east end"
}

set channels {}
set index 0
foreach entry $srams {
    lassign $entry name inst
    set pair [expr {$index / 2}]
    set pair_x [expr {$row_x + $pair * $pair_width}]
    if {$index % 2 == 0} {
        set orient MY
        set x $pair_x
        lappend channels [expr {$pair_x + $sram_width}]
    } else {
        set orient R0
        set x [expr {$pair_x + $sram_width + $channel}]
    }
    $inst setOrient $orient
    $inst setLocation [dbu $x] [dbu $row_y]
    $inst setPlacementStatus FIRM
    puts [format "flow: bank %d  %-60s %s at %.3f %.3f" [expr {$index / 4}] $name \
        [expr {$orient eq "MY" ? "FN" : "N"}] $x $row_y]
    incr index
}

# Keep cells out of the pin channels
# Rows in a channel are under 14 um long and get no taps, so the
# channels carry routing only.
set macro_halo 1.08
foreach x $channels {
    odb::dbBlockage_create $block [dbu $x] [dbu $row_y] \
        [dbu [expr {$x + $channel}]] [dbu [expr {$row_y + $sram_height + $macro_halo}]]
}
