# The 1.2 GHz speed grade
include = ["signoff/mdp_parser_1200.limits.toml", "signoff/mdp_parser_1200_common.toml"]
design = "design.json"

# The flow's build folder; another can be judged with -D flow=FOLDER
[vars]
flow = "build/flow"

[files]
synth = "$flow/k2/synth/mdp_parser.v"
def = "$flow/k2/final/mdp_parser.def"
gds = "$flow/k2/final/mdp_parser.gds"

# Outline of the 1.1 GHz grade, frozen with its RTL at 48% utilization and 4.5:1
[[goal]]
figure = "die_width_um"
min = 431.07
max = 431.09

[[goal]]
figure = "die_height_um"
min = 99.08
max = 99.10
