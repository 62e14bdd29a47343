# The 1.2 GHz grade in the smaller outline
include = ["signoff/mdp_parser_1200_compact.limits.toml", "signoff/mdp_parser_1200_common.toml"]
name = "mdp_parser_1200_compact"
design = "design.json"

# The outline's own flow root; another size can be judged with -D flow=FOLDER
[vars]
flow = "build/flow_compact"

[files]
synth = "$flow/k2/synth/mdp_parser.v"
def = "$flow/k2/final/mdp_parser.def"
gds = "$flow/k2/final/mdp_parser.gds"

# Die of the smaller outline: 7,054 sites by 312 rows inside a 2.16 um
# margin, 80% of release 1.5's die (design specification, Floorplan of the
# smaller outline)
[[goal]]
figure = "die_width_um"
min = 385.23
max = 385.25

[[goal]]
figure = "die_height_um"
min = 88.55
max = 88.57

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 4.22
max = 4.48

# Margins that the smaller outline keeps against release 1.5's sign-off
# (design specification, Floorplan of the smaller outline)
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.072

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.0077

[[goal]]
figure = "setup_slack_shift_SS_ns"
min = 0.225

[[goal]]
figure = "port_skew_ns"
max = 0.04165

# Release 1.5's workload power, 53.3 mW as its records round it
[[goal]]
figure = "power_mw"
max = 53.342
