# Placement

source [file join [file dirname [info script]] common.tcl]
open_stage 3_global_place

# Add the spare cell groups
source [file join [file dirname [info script]] spares.tcl]

# Repair slew, load and fan-out
# Buffer the nets of ports under case analysis too, since scan_en reaches
# every flop and repair_design leaves such nets alone by default.
source $::env(REPAIR_DESIGN_HOOK)
estimate_parasitics -placement
repair_design {*}$repair_design_options

# Legalize, then hold the spares before the cells around them are improved
detailed_placement
fix_spares
improve_placement
check_placement -verbose

save_stage 4_place
write_def [file join $flow_run 4_place.def]
write_verilog [file join $flow_run 4_place.v]
puts "flow: wrote 4_place.def and 4_place.v"
