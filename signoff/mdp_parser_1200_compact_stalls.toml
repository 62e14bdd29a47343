# Power of the smaller outline on the stalls run
# It repeats the base configuration, whose name it cannot include. Its
# goals are not run, because the limits bound power_mw at the workload's
# 62 mW, which this run passes. make check-stalls-power-compact runs it
# with --only power and holds its figure to release 1.5's 71.254 mW.
include = ["signoff/mdp_parser_1200_compact.limits.toml", "signoff/mdp_parser_1200_common.toml"]
name = "mdp_parser_1200_compact-stalls"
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

[power]
workload = "test=stalls"
