# Macro row and edge keep-out of the smaller outline

source [file join [file dirname [info script]] macro_row.tcl]

# Keep routing off the long edges
# The neighbours abut both long edges and count on no metal of the block
# within 1.9 um of them. The row stands 2.16 um from the south edge, where
# the router otherwise takes the margin's tracks under the macros.
set keep_out 1.9
foreach layer_name {M1 M2 M3 M4 M5 M6 M7} {
    set layer [[$db getTech] findLayer $layer_name]
    odb::dbObstruction_create $block $layer 0 0 [dbu $die_width] [dbu $keep_out]
    odb::dbObstruction_create $block $layer 0 [dbu [expr {$die_height - $keep_out}]] [dbu $die_width] [dbu $die_height]
}
puts [format "flow: routing kept %.2f um off the long edges on M1 to M7" $keep_out]
