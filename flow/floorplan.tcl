# Floorplan

source [file join [file dirname [info script]] common.tcl]

# Read the netlist
read_lef $kit(tech_lef)
foreach lef [concat $kit(cell_lefs) $kit(macro_lefs)] {
    read_lef $lef
}
read_timing_libraries
read_verilog $::env(FLOW_NETLIST)
link_design mdp_parser

set db [ord::get_db]
set block [block]

# Sum the cell and macro areas
# Flip-flops are counted at the area of their scan twin, which replaces
# them right after this step.
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        lappend macros $inst
        continue
    }
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
        set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    }
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# Size the core
# The core is a whole number of rows and sites, and the margin of 2.16 um
# keeps the core origin on the row, site, M1 and M4 grids together.
set utilization $::env(FLOW_UTILIZATION)
set aspect $::env(FLOW_ASPECT)
foreach lib [$db getLibs] {
    set site [$lib findSite $kit(site)]
    if {$site ne "NULL"} break
}
set row_height [microns [$site getHeight]]
set site_width [microns [$site getWidth]]
set margin 2.16
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_width [expr {$site_width * round(sqrt($core_area * $aspect) / $site_width)}]
set core_height [expr {$row_height * round($core_area / $core_width / $row_height)}]

# Keep the outline of the RTL freeze
# Once the outline is frozen, the core keeps that size whatever the
# netlist's area, and the utilization is only reported.
if {$::env(FLOW_CORE_UM) ne ""} {
    lassign $::env(FLOW_CORE_UM) core_width core_height
}
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "flow: cells %.1f um2, macros %.1f um2 (%d), core %.2f x %.2f um, utilization %.1f%%" \
    $cell_area $macro_area [llength $macros] $core_width $core_height \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $kit(site) \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $kit(tracks)
set_routing_layers -signal M2-M7 -clock M4-M7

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

# Cut rows and place taps
set tap_cell [lsearch -inline $kit(tap_cells) *_R]
tapcell -distance 25 \
    -tapcell_master $tap_cell \
    -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo \
    -row_min_width 14

# Place the pins
source [file join [file dirname [info script]] pins.tcl]

# Replace flip-flops by scan flip-flops
source [file join [file dirname [info script]] scan_swap.tcl]

# Check the constraints against the scan netlist
read_constraints
check_setup

save_stage 1_floorplan
