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

# Place the candidate store macros and keep cells out of their pin channels
# The arrangement is the outline's own (FLOW_MACRO_PLAN). It sets
# macro_halo, the keep-out around each macro for the taps.
source $::env(FLOW_MACRO_PLAN)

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
