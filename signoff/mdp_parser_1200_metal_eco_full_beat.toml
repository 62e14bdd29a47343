# Metal-only ECO on the 1.2 GHz base: the zero-count end beat
# The change's patches are applied to a copy under build/metal_eco_full_beat,
# and its layout is the base's final DEF with new wiring on the touched nets.
include = ["signoff/mdp_parser_1200.limits.toml", "signoff/mdp_parser_1200_common.toml"]
name = "mdp_parser_1200-metal-eco-full-beat"
design = "build/metal_eco_full_beat/design.json"

[files]
synth = "build/metal_eco_full_beat/synth/mdp_parser.v"
def = "build/metal_eco_full_beat/layout/final/mdp_parser.def"
gds = "build/metal_eco_full_beat/layout/final/mdp_parser.gds"

# Only metal and vias change: the same cells in the same places, fill
# included, and the same pins and outline
[frozen]
start = "build/flow/k2/final/mdp_parser.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# A metal-only change adds no delay cell, so hold at FF must stay within
# 1 ps of the base's signed-off +10.2 ps
[[goal]]
figure = "hold_slack_ns"
min = 0.0092

# Outline of the 1.1 GHz grade, frozen with its RTL at 48% utilization and 4.5:1
[[goal]]
figure = "die_width_um"
min = 431.07
max = 431.09

[[goal]]
figure = "die_height_um"
min = 99.08
max = 99.10
