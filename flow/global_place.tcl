# Global placement

source [file join [file dirname [info script]] common.tcl]
open_stage 2_pdn

# Place once for the scan order
global_placement -density $::env(FLOW_PLACE_DENSITY) -skip_io

# Stitch the scan chains by location
source [file join [file dirname [info script]] scan_stitch.tcl]

# Place again with the chains and timing
global_placement -density $::env(FLOW_PLACE_DENSITY) -timing_driven -incremental
save_stage 3_global_place
