# Metal-only ECO on the 2:1 derivative's base: the zero-count end beat
# The change's patches are applied to a copy under build/metal_eco_full_beat_2x1, and its
# layout is the derivative base's final DEF with new wiring on the touched
# nets.
include = ["signoff/mdp_parser_1200_2x1.limits.toml", "signoff/mdp_parser_1200_common.toml"]
name = "mdp_parser_1200_2x1-metal-eco-full-beat"
design = "build/metal_eco_full_beat_2x1/design.json"

[files]
synth = "build/metal_eco_full_beat_2x1/synth/mdp_parser.v"
def = "build/metal_eco_full_beat_2x1/layout/final/mdp_parser.def"
gds = "build/metal_eco_full_beat_2x1/layout/final/mdp_parser.gds"

# Only metal and vias change: the same cells in the same places, fill
# included, and the same pins and outline
[frozen]
start = "build/flow_2x1/k2/final/mdp_parser.def"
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
# 1 ps of the derivative base's signed-off +9.85 ps
[[goal]]
figure = "hold_slack_ns"
min = 0.00885

# Outline of the 2:1 derivative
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
