# The smaller outline
# Any target of this Makefile runs for the smaller outline as
# TARGET-compact, for example make place-compact or make signoff-compact.
# It keeps its own flow root, sign-off output, hand-off folder, simulation
# folders and records, so that no other outline's targets delete or
# overwrite them. Its sizes are derived in the design specification
# (Floorplan of the smaller outline).

# Sizes at the 4.35:1 shape, by percent of release 1.5's die area: rows
# and sites of the core, the east end beside the macro row, and the
# floorplan check's utilization window (from the netlist's share of the
# core at the floorplan less one point, to the 65% that no region may
# pass)
OUTLINE_COMPACT_CORE_85 := 392.688 86.94
OUTLINE_COMPACT_UTILIZATION_85 := 0.535 0.65
OUTLINE_COMPACT_EAST_85 := 12
OUTLINE_COMPACT_CORE_80 := 380.916 84.24
OUTLINE_COMPACT_UTILIZATION_80 := 0.570 0.65
OUTLINE_COMPACT_EAST_80 := 9
OUTLINE_COMPACT_CORE_75 := 369.306 81.54
OUTLINE_COMPACT_UTILIZATION_75 := 0.608 0.65
OUTLINE_COMPACT_EAST_75 := 6
OUTLINE_COMPACT_CORE_70 := 357.588 78.84
OUTLINE_COMPACT_UTILIZATION_70 := 0.650 0.65
OUTLINE_COMPACT_EAST_70 := 4

OUTLINE_COMPACT_CHOSEN := 80
OUTLINE_COMPACT_SIZE ?= $(OUTLINE_COMPACT_CHOSEN)
OUTLINE_COMPACT_TAG := $(if $(filter $(OUTLINE_COMPACT_CHOSEN),$(OUTLINE_COMPACT_SIZE)),,_$(OUTLINE_COMPACT_SIZE))
OUTLINE_COMPACT_ROOT ?= build/flow_compact$(OUTLINE_COMPACT_TAG)
OUTLINE_COMPACT_WORK ?= build/compact$(OUTLINE_COMPACT_TAG)
OUTLINE_COMPACT_SIGNOFF_OUT ?= build/signoff/mdp_parser_1200_compact$(OUTLINE_COMPACT_TAG)
OUTLINE_COMPACT_HANDOFF ?= build/handoff_compact$(OUTLINE_COMPACT_TAG)
OUTLINE_COMPACT_SETUP_MARGIN ?= 57
# Hold repair margins by stage (clock tree, global route) and the clock
# tree's skew aim, as in release 1.5. The routed stage takes out the hold
# buffers that no endpoint needs on extracted wires and repairs hold under
# a floor of the bound and the rehearsals' room (7.7 + 0.3 ps), with a
# guard of the largest loss measured from its timing to sign-off (6.5 ps).
# The design specification derives them (Floorplan of the smaller outline).
OUTLINE_COMPACT_TREE_HOLD_MARGIN ?= 15
OUTLINE_COMPACT_GRT_HOLD_MARGIN ?= 15
OUTLINE_COMPACT_CLOCK_SKEW ?= 25
# Span of the clock tree's leaf clusters. Left to the tree builder, the
# release 1.9 placement got leaf clusters of 21 sinks and 18 um (median)
# and 718 buffers; bounded at 50 um they held 32 sinks and 24 um, with 464
# buffers and 0.65 mW less clock power (run signoff-1.9).
OUTLINE_COMPACT_CLOCK_CLUSTER_SPAN ?= 50
OUTLINE_COMPACT_ECO_HOLD_FLOOR ?= 8
OUTLINE_COMPACT_ECO_HOLD_MARGIN ?= 8
OUTLINE_COMPACT_ECO_HOLD_RECOVER ?= 1
OUTLINE_COMPACT_ECO_HOLD_RECOVER_GUARD ?= 6.5
# Power recovery in the routed stage, after hold: the setup slack above
# 68 ps in that stage's timing goes to smaller cells. Release 1.9's build
# read 8.6 ps less there than at sign-off (+76.6 against +85.2 ps), so the
# +72.0 ps goal keeps about 4 ps in hand. The repair takes its moves back
# whenever its last step leaves an endpoint under the margin, which it did
# at 72 ps on this design; the stage's report counts the cells changed.
OUTLINE_COMPACT_ECO_POWER_RECOVER ?= 100
OUTLINE_COMPACT_ECO_POWER_MARGIN ?= 68
# Release 1.5's power on test=stalls, a bound that this outline keeps
# (design specification, Floorplan of the smaller outline)
OUTLINE_COMPACT_STALLS_POWER_MAX := 71.254

OUTLINE_COMPACT = FLOW_ROOT=$(OUTLINE_COMPACT_ROOT) \
	FLOW_CORE_UM="$(OUTLINE_COMPACT_CORE_$(OUTLINE_COMPACT_SIZE))" \
	FLOW_EAST_END_UM=$(OUTLINE_COMPACT_EAST_$(OUTLINE_COMPACT_SIZE)) \
	FLOW_MACRO_PLAN=flow/macro_row_compact.tcl \
	FLOW_SPARE_PLACES=flow/spare_places_compact.tcl SPARE_METRIC=manhattan \
	FLOW_SETUP_MARGIN=$(OUTLINE_COMPACT_SETUP_MARGIN) FLOW_ECO_HOLD_BUFFER_MOVE=1 \
	FLOW_ECO_HOLD_MARGIN=$(OUTLINE_COMPACT_ECO_HOLD_MARGIN) FLOW_ECO_HOLD_FLOOR=$(OUTLINE_COMPACT_ECO_HOLD_FLOOR) \
	FLOW_ECO_HOLD_RECOVER=$(OUTLINE_COMPACT_ECO_HOLD_RECOVER) FLOW_ECO_HOLD_RECOVER_GUARD=$(OUTLINE_COMPACT_ECO_HOLD_RECOVER_GUARD) \
	FLOW_ECO_POWER_RECOVER=$(OUTLINE_COMPACT_ECO_POWER_RECOVER) FLOW_ECO_POWER_MARGIN=$(OUTLINE_COMPACT_ECO_POWER_MARGIN) \
	CHECK_OUTLINE=compact CHECK_UTILIZATION="$(OUTLINE_COMPACT_UTILIZATION_$(OUTLINE_COMPACT_SIZE))" \
	CHECK_WORK=$(OUTLINE_COMPACT_WORK) \
	SIGNOFF_CONFIG=signoff/mdp_parser_1200_compact.toml SIGNOFF_OUT=$(OUTLINE_COMPACT_SIGNOFF_OUT) \
	STALLS_CONFIG=signoff/mdp_parser_1200_compact_stalls.toml STALLS_SIGNOFF_OUT=$(OUTLINE_COMPACT_SIGNOFF_OUT)-stalls \
	STALLS_POWER_MAX=$(OUTLINE_COMPACT_STALLS_POWER_MAX) \
	HANDOFF_DIR=$(OUTLINE_COMPACT_HANDOFF) RECORDS_SIGNOFF=$(OUTLINE_COMPACT_SIGNOFF_OUT)

%-compact:
	$(MAKE) $* $(OUTLINE_COMPACT)

# Checks of every landing on the smaller outline, as for the 2:1 outline:
# its flow through placement with the pin order against release 1.5's, the
# early sign-off and the spares in x plus y, and through the clock tree
# stage for the floorplan and scan check.
.PHONY: ci-compact
ci-compact:
	$(MAKE) place check-pin-order early check-spares check-floorplan $(OUTLINE_COMPACT)

# Both rehearsed metal-only changes on the smaller outline's base, each
# with its own build folder and sign-off configuration. The planted
# unmappable change is tried on its groups in a folder of its own.
.PHONY: metal-eco-rehearsal-compact metal-eco-full-beat-compact check-unmappable-compact

metal-eco-rehearsal-compact:
	$(MAKE) metal-eco-signoff $(OUTLINE_COMPACT) METAL_ECO_PATCHES="$(METAL_ECO_REHEARSAL)" \
		METAL_ECO_DIR=build/metal_eco_compact METAL_ECO_CONFIG=signoff/mdp_parser_1200_compact_metal_eco.toml \
		METAL_ECO_SIGNOFF_OUT=build/signoff/mdp_parser_1200_compact-metal-eco

metal-eco-full-beat-compact:
	$(MAKE) metal-eco-signoff $(OUTLINE_COMPACT) METAL_ECO_PATCHES="$(METAL_ECO_FULL_BEAT)" \
		METAL_ECO_DIR=build/metal_eco_full_beat_compact METAL_ECO_CONFIG=signoff/mdp_parser_1200_compact_metal_eco_full_beat.toml \
		METAL_ECO_SIGNOFF_OUT=build/signoff/mdp_parser_1200_compact-metal-eco-full-beat

check-unmappable-compact:
	$(MAKE) check-unmappable $(OUTLINE_COMPACT) METAL_ECO_UNMAPPABLE_DIR=build/metal_eco_unmappable_compact

# The outline's macro plan sources release 1.5's row, so the floorplan
# stage must also rerun when that script changes.
ifeq ($(CHECK_OUTLINE),compact)
$(RUN_DIR)/1_floorplan.key: flow/macro_row.tcl

# The clock tree and global route stages read one hold margin,
# FLOW_HOLD_MARGIN; the smaller outline gives each stage its own, and the
# tree stage its skew aim. Private, so that no earlier stage takes them.
$(RUN_DIR)/5_cts.key $(RUN_DIR)/5_cts.def: private FLOW_HOLD_MARGIN = $(OUTLINE_COMPACT_TREE_HOLD_MARGIN)
$(RUN_DIR)/5_cts.key $(RUN_DIR)/5_cts.def: private FLOW_CLOCK_SKEW = $(OUTLINE_COMPACT_CLOCK_SKEW)
$(RUN_DIR)/5_cts.key $(RUN_DIR)/5_cts.def: private FLOW_CLOCK_CLUSTER_SPAN = $(OUTLINE_COMPACT_CLOCK_CLUSTER_SPAN)
$(RUN_DIR)/6_grt.key $(RUN_DIR)/6_grt.def: private FLOW_HOLD_MARGIN = $(OUTLINE_COMPACT_GRT_HOLD_MARGIN)
endif
