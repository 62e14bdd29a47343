# Implementation flow through placement

STARTS_PER_BEAT ?= 2
FLOW_VTS ?= LVT RVT SLVT
RTL_FILES ?= $(sort $(wildcard rtl/*))
FLOW_ROOT ?= build/flow
SETUP_DIR := $(FLOW_ROOT)/setup
RUN_DIR := $(FLOW_ROOT)/k$(STARTS_PER_BEAT)
SYNTH_DIR := $(RUN_DIR)/synth
SDC_FUNC := constraints/mdp_parser_func.sdc
SDC_SHIFT := constraints/mdp_parser_shift.sdc
SDC_FILES := $(SDC_FUNC) $(SDC_SHIFT) constraints/mdp_parser_common.sdc constraints/mdp_parser_period.sdc

# Floorplan and placement settings
FLOW_UTILIZATION ?= 0.48
FLOW_ASPECT ?= 4.5
# Core width and height in um, frozen with the RTL at 48% and 4.5:1
FLOW_CORE_UM ?= 426.762 94.77
# The east end holds only the skid buffer and the output registers, so
# the macro row leaves it 22 um and gives the rest to the west end.
FLOW_EAST_END_UM ?= 22
# Keep every region under the 65% local density of the plan.
FLOW_PLACE_DENSITY ?= 0.60
FLOW_SCAN_CHAINS ?= 16
# Macro arrangement and spare group places of the outline
FLOW_MACRO_PLAN ?= flow/macro_row.tcl
FLOW_MACRO_ARRANGEMENT ?=
FLOW_SPARE_PLACES ?= flow/spare_places_row.tcl

export FLOW_KIT := $(SETUP_DIR)/kit.tcl
export FLOW_RUN := $(RUN_DIR)
export FLOW_SDC := $(SDC_FUNC)
export FLOW_SHIFT_SDC := $(SDC_SHIFT)
export FLOW_UTILIZATION FLOW_ASPECT FLOW_CORE_UM FLOW_EAST_END_UM FLOW_PLACE_DENSITY FLOW_SCAN_CHAINS
export FLOW_MACRO_PLAN FLOW_MACRO_ARRANGEMENT FLOW_SPARE_PLACES

LAYOUT_COMMON := flow/common.tcl $(FLOW_KIT) $(REPAIR_DESIGN_HOOK)
LATE_COMMON := $(LAYOUT_COMMON) flow/corners.tcl flow/path_classes.tcl

# Clock tree and repair settings
# The clock slew aim is taken at SS, which leaves the typical corner under
# its 60 ps limit. Each SRAM clock must lie within the given offset of the
# registers that drive it, and trail them by at most the late limit.
FLOW_CLOCK_SLEW ?= 60
FLOW_CLOCK_SKEW ?= 25
# Span of the tree's leaf clusters in um; empty leaves it to the tree builder
FLOW_CLOCK_CLUSTER_SPAN ?=
# Distance in um from an input pin past which its buffers get a port buffer
# at the pin; empty keeps every port that meets only buffers as it is
FLOW_PORT_BUFFER_REACH ?=
FLOW_SRAM_CLOCK_OFFSET ?= 25
FLOW_SRAM_CLOCK_LATE ?= 10
# Repair after the tree and at global route aims at 45 ps of setup. With
# 10 ps the result was whatever the repair overshot: +48.6 ps at global
# route for release 1.4 and +20.1 ps for the same flow with the 1.5 spares,
# 37.1 ps at sign-off against 1.4's 70.8 ps.
FLOW_SETUP_MARGIN ?= 45
FLOW_HOLD_MARGIN ?= 15
FLOW_HOLD_SETUP_MARGIN ?= 40
FLOW_SLEW_MARGIN ?= 20
# Functional repair aims the reset pins' paths through the bypasses at the
# setup margin alone, so global routing repairs them again under the shift
# constraints to a margin of their own. 230 ps keeps the sign-off's figure
# above release 1.3's +222 ps.
FLOW_RESET_MARGIN ?= 230
export FLOW_CLOCK_SLEW FLOW_CLOCK_SKEW FLOW_CLOCK_CLUSTER_SPAN FLOW_PORT_BUFFER_REACH FLOW_SRAM_CLOCK_OFFSET FLOW_SRAM_CLOCK_LATE FLOW_SETUP_MARGIN FLOW_HOLD_MARGIN FLOW_HOLD_SETUP_MARGIN FLOW_SLEW_MARGIN FLOW_RESET_MARGIN

FINAL_DIR := $(RUN_DIR)/final

# Pin each late layout session to its own cores, for two to run side by side.
FLOW_CPUS ?= 0-7
PINNED = $(if $(FLOW_CPUS),taskset -c $(FLOW_CPUS))
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

.PHONY: setup synth floorplan pdn global_place place cts global_route route fill gds flow_reports early FORCE
.DELETE_ON_ERROR:

# Write a key file from the contents of its inputs and the named settings.
# The file is rewritten only when that text changes, so a stage reruns on a
# change of content and never on a date alone.
define write_key
	@mkdir -p $(@D)
	@{ $(foreach name,$(2),echo '$(name)=$($(name))';) sha256sum $(1) | sed 's|  .*/|  |'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "flow: $(@F) changed"; fi
endef

setup: $(FLOW_KIT)
synth: $(SYNTH_DIR)/mdp_parser.v
floorplan: $(RUN_DIR)/1_floorplan.odb
pdn: $(RUN_DIR)/2_pdn.odb
global_place: $(RUN_DIR)/3_global_place.odb
place: $(RUN_DIR)/4_place.def
cts: $(RUN_DIR)/5_cts.def
global_route: $(RUN_DIR)/6_grt.def
route: $(RUN_DIR)/7_route.def
fill: $(FINAL_DIR)/mdp_parser.def
gds: $(FINAL_DIR)/mdp_parser.gds
flow_reports: $(RUN_DIR)/reports/density.rpt $(RUN_DIR)/reports/timing.rpt

# Technology setup
$(SETUP_DIR)/setup.key: flow/setup.tcl FORCE
	$(call write_key,flow/setup.tcl $(wildcard $(FLOW_HOME)/platforms/asap7/lef/fake*.lef),FLOW_VTS FLOW_HOME)

$(FLOW_KIT): $(SETUP_DIR)/setup.key
	tclsh flow/setup.tcl $(SETUP_DIR) $(FLOW_VTS)

# Synthesis
$(SYNTH_DIR)/synth.key: $(RTL_FILES) $(SYNTH_SCRIPT) $(SDC_FILES) $(FLOW_KIT) FORCE
	$(call write_key,$(filter-out FORCE,$^),STARTS_PER_BEAT)

$(SYNTH_DIR)/mdp_parser.v: $(SYNTH_DIR)/synth.key
	@echo "flow: synthesis at STARTS_PER_BEAT=$(STARTS_PER_BEAT)"
	$(call SYNTH_RUN,$(SYNTH_DIR)) $(FLOW_KIT) $(SYNTH_DIR) $(STARTS_PER_BEAT) $(TOOL_THREADS) \
		$(SDC_FUNC) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@tclsh flow/count_cells.tcl $(SYNTH_DIR)/mdp_parser.v | tee $(SYNTH_DIR)/counts.rpt

# Layout stages
$(RUN_DIR)/1_floorplan.key: $(SYNTH_DIR)/mdp_parser.v flow/floorplan.tcl $(FLOW_MACRO_PLAN) flow/scan_swap.tcl $(SDC_FILES) $(LAYOUT_COMMON) FORCE
	$(call write_key,$(filter-out FORCE,$^),FLOW_UTILIZATION FLOW_ASPECT FLOW_CORE_UM FLOW_EAST_END_UM FLOW_MACRO_ARRANGEMENT)

$(RUN_DIR)/1_floorplan.odb: $(RUN_DIR)/1_floorplan.key
	FLOW_NETLIST=$(SYNTH_DIR)/mdp_parser.v $(call PNR_RUN,$(RUN_DIR)/1_floorplan.log) flow/floorplan.tcl

$(RUN_DIR)/2_pdn.key: $(RUN_DIR)/1_floorplan.odb flow/pdn.tcl $(LAYOUT_COMMON) FORCE
	$(call write_key,$(filter-out FORCE,$^))

$(RUN_DIR)/2_pdn.odb: $(RUN_DIR)/2_pdn.key
	$(call PNR_RUN,$(RUN_DIR)/2_pdn.log) flow/pdn.tcl

$(RUN_DIR)/3_global_place.key: $(RUN_DIR)/2_pdn.odb flow/global_place.tcl flow/scan_stitch.tcl flow/scan_common.tcl $(SDC_FILES) $(LAYOUT_COMMON) FORCE
	$(call write_key,$(filter-out FORCE,$^),FLOW_PLACE_DENSITY FLOW_SCAN_CHAINS)

$(RUN_DIR)/3_global_place.odb: $(RUN_DIR)/3_global_place.key
	$(call PNR_RUN,$(RUN_DIR)/3_global_place.log) flow/global_place.tcl

$(RUN_DIR)/4_place.key: $(RUN_DIR)/3_global_place.odb flow/place.tcl flow/spares.tcl $(FLOW_SPARE_PLACES) flow/spare_cells.txt $(SDC_FILES) $(LAYOUT_COMMON) FORCE
	$(call write_key,$(filter-out FORCE,$^))

$(RUN_DIR)/4_place.def: $(RUN_DIR)/4_place.key
	$(call PNR_RUN,$(RUN_DIR)/4_place.log) flow/place.tcl

# Clock tree
# The scan chains are ordered again by clock leaf once the tree is built,
# so the chain file and the netlist of this stage are the ones that the
# scan checks and the hand-off read.
$(RUN_DIR)/5_cts.key: $(RUN_DIR)/4_place.def flow/cts.tcl flow/sram_common.tcl flow/sram_balance.tcl flow/sram_clocks.tcl flow/scan_reorder.tcl flow/scan_common.tcl flow/setup_repair.tcl $(SDC_FILES) $(LATE_COMMON) FORCE
	$(call write_key,$(filter-out FORCE,$^),FLOW_CLOCK_SLEW FLOW_CLOCK_SKEW FLOW_CLOCK_CLUSTER_SPAN FLOW_PORT_BUFFER_REACH FLOW_SRAM_CLOCK_OFFSET FLOW_SRAM_CLOCK_LATE FLOW_SETUP_MARGIN FLOW_HOLD_MARGIN FLOW_HOLD_SETUP_MARGIN FLOW_SLEW_MARGIN FLOW_SCAN_CHAINS)

$(RUN_DIR)/5_cts.def: $(RUN_DIR)/5_cts.key
	$(PINNED) $(call PNR_RUN,$(RUN_DIR)/5_cts.log) flow/cts.tcl

# Global routing with timing repair
$(RUN_DIR)/6_grt.key: $(RUN_DIR)/5_cts.def flow/global_route.tcl flow/setup_repair.tcl flow/reset_repair.tcl $(RESET_REPAIR_HOOK) $(SDC_FILES) $(LATE_COMMON) FORCE
	$(call write_key,$(filter-out FORCE,$^),FLOW_SETUP_MARGIN FLOW_HOLD_MARGIN FLOW_HOLD_SETUP_MARGIN FLOW_SLEW_MARGIN FLOW_RESET_MARGIN)

$(RUN_DIR)/6_grt.def: $(RUN_DIR)/6_grt.key
	$(PINNED) $(call PNR_RUN,$(RUN_DIR)/6_grt.log) flow/global_route.tcl

# Detailed routing
$(RUN_DIR)/7_route.key: $(RUN_DIR)/6_grt.def flow/route.tcl $(LATE_COMMON) FORCE
	$(call write_key,$(filter-out FORCE,$^))

$(RUN_DIR)/7_route.def: $(RUN_DIR)/7_route.key
	$(PINNED) $(call PNR_RUN,$(RUN_DIR)/7_route.log) flow/route.tcl

# Timing repair on the routed design
# Hold is padded only to 5 ps here. The stage times extracted wires, on
# which fast-corner hold came out at most 3 ps above sign-off's, and the
# flow's 15 ps added 2,167 hold buffers to a routed design that missed
# hold nowhere.
FLOW_ECO_HOLD_MARGIN ?= 5
# An outline that sets this moves hold buffers left over their slew limit
# to their loads here (the smaller outline does).
FLOW_ECO_HOLD_BUFFER_MOVE ?= 0
# An outline that sets a floor above zero repairs hold here under it, not
# only under zero, and with recovery set first takes out the hold buffers
# that no endpoint needs on extracted wires (the smaller outline does).
FLOW_ECO_HOLD_FLOOR ?= 0
FLOW_ECO_HOLD_RECOVER ?= 0
FLOW_ECO_HOLD_RECOVER_GUARD ?= 2.0
# An outline that sets a share of paths above zero gives the setup slack
# above the power margin to power here (the smaller outline does); the
# margin defaults to the setup repair's.
FLOW_ECO_POWER_RECOVER ?= 0
FLOW_ECO_POWER_MARGIN ?= $(FLOW_SETUP_MARGIN)
export FLOW_ECO_HOLD_MARGIN FLOW_ECO_HOLD_BUFFER_MOVE FLOW_ECO_HOLD_FLOOR FLOW_ECO_HOLD_RECOVER FLOW_ECO_HOLD_RECOVER_GUARD
export FLOW_ECO_POWER_RECOVER FLOW_ECO_POWER_MARGIN

.PHONY: eco
eco: $(RUN_DIR)/7_eco.def

$(RUN_DIR)/7_eco.key: $(RUN_DIR)/7_route.def flow/eco.tcl $(sort $(SDC_FILES) $(FLOW_SDC)) $(LATE_COMMON) FORCE
	$(call write_key,$(filter-out FORCE,$^),FLOW_SETUP_MARGIN FLOW_ECO_HOLD_MARGIN FLOW_ECO_HOLD_BUFFER_MOVE FLOW_ECO_HOLD_FLOOR FLOW_ECO_HOLD_RECOVER FLOW_ECO_HOLD_RECOVER_GUARD FLOW_ECO_POWER_RECOVER FLOW_ECO_POWER_MARGIN)

$(RUN_DIR)/7_eco.def: $(RUN_DIR)/7_eco.key
	$(PINNED) $(call PNR_RUN,$(RUN_DIR)/7_eco.log) flow/eco.tcl

# Fill and the final DEF, netlist and parasitics
$(RUN_DIR)/8_fill.key: $(RUN_DIR)/7_eco.def flow/fill.tcl $(SDC_FILES) $(LATE_COMMON) FORCE
	$(call write_key,$(filter-out FORCE,$^))

$(FINAL_DIR)/mdp_parser.def: $(RUN_DIR)/8_fill.key
	$(PINNED) $(call PNR_RUN,$(RUN_DIR)/8_fill.log) flow/fill.tcl

# GDS from the final DEF and the kit's cell layouts
$(FINAL_DIR)/mdp_parser.gds: $(FINAL_DIR)/mdp_parser.def flow/gds.py $(FLOW_KIT)
	$(PINNED) $(KLAYOUT_PYTHON) flow/gds.py $(FLOW_KIT) $< $@.new
	mv -f $@.new $@

# Picture of the final placement, cells shaded by unit, for the README
.PHONY: layout_image
layout_image: doc/layout.png

doc/layout.png: $(FINAL_DIR)/mdp_parser.def flow/placement_image.py
	$(PINNED) $(KLAYOUT_PYTHON) flow/placement_image.py $(FLOW_KIT) $< $@

# Reports of the placed design
$(RUN_DIR)/reports/reports.key: $(RUN_DIR)/4_place.def flow/reports.tcl flow/path_classes.tcl $(SDC_FILES) $(LAYOUT_COMMON) FORCE
	$(call write_key,$(filter-out FORCE,$^))

$(RUN_DIR)/reports/density.rpt $(RUN_DIR)/reports/timing.rpt &: $(RUN_DIR)/reports/reports.key
	$(call PNR_RUN,$(RUN_DIR)/reports/reports.log) flow/reports.tcl

# Early sign-off on the placed design
SIGNOFF_CONFIG ?= signoff/mdp_parser_1200.toml

early: $(RUN_DIR)/4_place.def
	signoff run $(SIGNOFF_CONFIG) --early $(RUN_DIR)/4_place.def

# Equivalence of the synthesized, placed and chained netlists with the RTL
# The clock tree stage rewires the scan chains, so its netlist is the last
# one that CI proves.
.PHONY: synth_equivalence place_equivalence tree_equivalence
synth_equivalence: $(SYNTH_DIR)/mdp_parser.v
	$(EQUIV_RUN) $(FLOW_KIT) $(SYNTH_DIR) $(SYNTH_DIR)/mdp_parser.v $(RUN_DIR)/equivalence $(STARTS_PER_BEAT) $(TOOL_THREADS) $(RTL_FILES)

place_equivalence: $(RUN_DIR)/4_place.def
	$(EQUIV_RUN) $(FLOW_KIT) $(SYNTH_DIR) $(RUN_DIR)/4_place.v $(RUN_DIR)/place_equivalence $(STARTS_PER_BEAT) $(TOOL_THREADS) $(RTL_FILES)

tree_equivalence: $(RUN_DIR)/5_cts.def
	$(EQUIV_RUN) $(FLOW_KIT) $(SYNTH_DIR) $(RUN_DIR)/5_cts.v $(RUN_DIR)/tree_equivalence $(STARTS_PER_BEAT) $(TOOL_THREADS) $(RTL_FILES)
