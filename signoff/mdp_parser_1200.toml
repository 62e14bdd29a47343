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
