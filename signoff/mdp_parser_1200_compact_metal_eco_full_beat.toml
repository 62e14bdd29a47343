# Metal-only ECO on the smaller outline's base: the zero-count end beat
# The change's patches are applied to a copy under build/metal_eco_full_beat_compact, and its
# layout is the base's final DEF with new wiring on the touched
# nets.
include = ["signoff/mdp_parser_1200_compact.limits.toml", "signoff/mdp_parser_1200_common.toml"]
name = "mdp_parser_1200_compact-metal-eco-full-beat"
design = "build/metal_eco_full_beat_compact/design.json"

[files]
synth = "build/metal_eco_full_beat_compact/synth/mdp_parser.v"
def = "build/metal_eco_full_beat_compact/layout/final/mdp_parser.def"
gds = "build/metal_eco_full_beat_compact/layout/final/mdp_parser.gds"

# Only metal and vias change: the same cells in the same places, fill
# included, and the same pins and outline
[frozen]
start = "build/flow_compact/k2/final/mdp_parser.def"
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
# 1 ps of the smaller outline base's signed-off +9.44 ps, and never
# under the grade's +7.7 ps: the larger of 8.44 ps and 7.7 ps
[[goal]]
figure = "hold_slack_ns"
min = 0.00844

# Die of the smaller outline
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
