# Hand-off parasitics

source $::env(FLOW_KIT)
set handoff_dir $::env(HANDOFF_DIR)
set def_path [file join $::env(FLOW_RUN) final mdp_parser.def]

# Read the final layout
# This session runs in OpenROAD, whose extraction the sign-off uses. The
# router's own extraction read setup 9 ps worse at SS on this block.
read_lef $kit(tech_lef)
foreach lef [concat $kit(cell_lefs) $kit(macro_lefs)] {
    read_lef $lef
}
read_def $def_path

# Give the cut layers their resistance
# The technology LEF has none, so take the platform's via values (kohm)
# and write them onto the layers in ohms, where the extraction reads them.
set channel [open $kit(rc)]
set rc_text [read $channel]
close $channel
set cuts 0
foreach {line layer kohms} [regexp -all -inline -line {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $rc_text] {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kohms * 1000.0}]
    incr cuts
}
if {$cuts == 0} {
    error "handoff: no via resistance in $kit(rc)"
}
puts "handoff: $cuts cut layers given their resistance"

# Extract
# ASAP7 has one rule set, so the one extraction serves every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit(rcx_rules)
write_spef [file join $handoff_dir mdp_parser.spef.new]
file rename -force [file join $handoff_dir mdp_parser.spef.new] [file join $handoff_dir mdp_parser.spef]
puts "handoff: wrote the parasitics"
