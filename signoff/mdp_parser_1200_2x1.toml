# The 1.2 GHz grade in the 2:1 outline
include = ["signoff/mdp_parser_1200_2x1.limits.toml", "signoff/mdp_parser_1200_common.toml"]
design = "design.json"

# The derivative's own flow root; another can be judged with -D flow=FOLDER
[vars]
flow = "build/flow_2x1"

[files]
synth = "$flow/k2/synth/mdp_parser.v"
def = "$flow/k2/final/mdp_parser.def"
gds = "$flow/k2/final/mdp_parser.gds"

# Outline of the 2:1 derivative: 5,335 sites by 525 rows inside a 2.16 um
# margin (design specification, Floorplan of the 2:1 outline)
[[goal]]
figure = "die_width_um"
min = 292.40
max = 292.42

[[goal]]
figure = "die_height_um"
min = 146.06
max = 146.08

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.96
max = 2.04
