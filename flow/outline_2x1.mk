# The 2:1 derivative
# Any target of this Makefile runs for the derivative as TARGET-2x1, for
# example make place-2x1 or make signoff-2x1. The derivative keeps its own
# flow root, sign-off output, hand-off folder, simulation folders and
# records, so that neither outline's targets delete or overwrite the
# other's. Its sizes are derived in the design specification (Floorplan of
# the 2:1 outline).
OUTLINE_2X1_ROOT ?= build/flow_2x1
OUTLINE_2X1_ARRANGEMENT ?= edges
OUTLINE_2X1_EAST_END_UM ?= 18
OUTLINE_2X1_WORK ?= build/2x1
OUTLINE_2X1_SIGNOFF_OUT ?= build/signoff/mdp_parser_1200_2x1
# Release 1.5 gained 24 ps of setup from the repair's own figure at global
# route (+57.7 ps) to its sign-off (+81.9 ps); the first two builds of the
# derivative gained only 12 ps (+65.3 to +77.0, +55.4 to +68.1), so its
# repair aims 12 ps higher to keep release 1.5's margin.
OUTLINE_2X1_SETUP_MARGIN ?= 57
# Inputs whose buffers lie over 10 um from the pin get a port buffer there,
# so that the timing views see a port with a short wire (release 1.9's
# core_rst_n ran 68 um to its first buffer). Port buffers sit about 2.3 um
# from their pins.
OUTLINE_2X1_PORT_BUFFER_REACH ?= 10

OUTLINE_2X1 = FLOW_ROOT=$(OUTLINE_2X1_ROOT) \
	FLOW_CORE_UM="288.090 141.750" FLOW_ASPECT=2.0 FLOW_EAST_END_UM=$(OUTLINE_2X1_EAST_END_UM) \
	FLOW_MACRO_PLAN=flow/macro_2x1.tcl FLOW_MACRO_ARRANGEMENT=$(OUTLINE_2X1_ARRANGEMENT) \
	FLOW_SPARE_PLACES=flow/spare_places_2x1.tcl FLOW_SETUP_MARGIN=$(OUTLINE_2X1_SETUP_MARGIN) \
	FLOW_PORT_BUFFER_REACH=$(OUTLINE_2X1_PORT_BUFFER_REACH) \
	CHECK_OUTLINE=2x1 CHECK_WORK=$(OUTLINE_2X1_WORK) \
	SIGNOFF_CONFIG=signoff/mdp_parser_1200_2x1.toml SIGNOFF_OUT=$(OUTLINE_2X1_SIGNOFF_OUT) \
	HANDOFF_DIR=build/handoff_2x1 RECORDS_SIGNOFF=$(OUTLINE_2X1_SIGNOFF_OUT)

%-2x1:
	$(MAKE) $* $(OUTLINE_2X1)

# Both rehearsed metal-only changes on the derivative's base, each with
# its own build folder and sign-off configuration. The planted unmappable
# change is tried on the derivative's groups in a folder of its own.
.PHONY: metal-eco-rehearsal-2x1 metal-eco-full-beat-2x1 check-unmappable-2x1

metal-eco-rehearsal-2x1:
	$(MAKE) metal-eco-signoff $(OUTLINE_2X1) METAL_ECO_PATCHES="$(METAL_ECO_REHEARSAL)" \
		METAL_ECO_DIR=build/metal_eco_2x1 METAL_ECO_CONFIG=signoff/mdp_parser_1200_2x1_metal_eco.toml \
		METAL_ECO_SIGNOFF_OUT=build/signoff/mdp_parser_1200_2x1-metal-eco

metal-eco-full-beat-2x1:
	$(MAKE) metal-eco-signoff $(OUTLINE_2X1) METAL_ECO_PATCHES="$(METAL_ECO_FULL_BEAT)" \
		METAL_ECO_DIR=build/metal_eco_full_beat_2x1 METAL_ECO_CONFIG=signoff/mdp_parser_1200_2x1_metal_eco_full_beat.toml \
		METAL_ECO_SIGNOFF_OUT=build/signoff/mdp_parser_1200_2x1-metal-eco-full-beat

check-unmappable-2x1:
	$(MAKE) check-unmappable $(OUTLINE_2X1) METAL_ECO_UNMAPPABLE_DIR=build/metal_eco_unmappable_2x1

# Checks of every landing on the derivative: its flow through placement
# with the pin order against release 1.5's, the early sign-off and the
# spares, and through the clock tree stage for the floorplan and scan
# check, as for the main product. On the placed design the utilization
# is 46.8%, under the check's window, until the tree and hold buffers.
.PHONY: ci-2x1
ci-2x1:
	$(MAKE) place check-pin-order early check-spares check-floorplan $(OUTLINE_2X1)
