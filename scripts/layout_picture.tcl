# Layout picture
#
# Usage: openroad -exit -no_init scripts/layout_picture.tcl
# with FLOW_KIT, PICTURE_DEF and PICTURE_PNG set.

source $::env(FLOW_KIT)
read_lef $kit(tech_lef)
foreach lef [concat $kit(cell_lefs) $kit(macro_lefs)] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Draw cells, macros, signal wiring and the placement density; hide the
# power straps and the upper power layers, which would cover the logic
proc draw_picture {} {
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Layers/M8" visible false
    gui::set_display_controls "Layers/M9" visible false
    gui::set_display_controls "Instances/StdCells/*" visible true
    gui::set_display_controls "Heat Maps/Placement Density" visible true
    gui::fit
    save_image -width 1600 $::env(PICTURE_PNG)
}

# The viewer only draws inside its own session
gui::show draw_picture false
puts "picture: wrote $::env(PICTURE_PNG)"
