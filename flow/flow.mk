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
SDC_FILES := $(SDC_FUNC) $(SDC_SHIFT) constraints/mdp_parser_common.sdc

# Floorplan and placement settings
FLOW_UTILIZATION ?= 0.48
FLOW_ASPECT ?= 4.5
# The east end holds only the skid buffer and the output registers, so
# the macro row leaves it 22 um and gives the rest to the west end.
FLOW_EAST_END_UM ?= 22
# Keep every region under the 65% local density of the plan.
FLOW_PLACE_DENSITY ?= 0.60
FLOW_SCAN_CHAINS ?= 16

export FLOW_KIT := $(SETUP_DIR)/kit.tcl
export FLOW_RUN := $(RUN_DIR)
export FLOW_SDC := $(SDC_FUNC)
export FLOW_UTILIZATION FLOW_ASPECT FLOW_EAST_END_UM FLOW_PLACE_DENSITY FLOW_SCAN_CHAINS

LAYOUT_COMMON := flow/common.tcl $(FLOW_KIT)

.PHONY: setup synth floorplan pdn global_place place flow_reports early FORCE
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
$(RUN_DIR)/1_floorplan.key: $(SYNTH_DIR)/mdp_parser.v flow/floorplan.tcl flow/scan_swap.tcl $(SDC_FILES) $(LAYOUT_COMMON) FORCE
	$(call write_key,$(filter-out FORCE,$^),FLOW_UTILIZATION FLOW_ASPECT FLOW_EAST_END_UM)

$(RUN_DIR)/1_floorplan.odb: $(RUN_DIR)/1_floorplan.key
	FLOW_NETLIST=$(SYNTH_DIR)/mdp_parser.v $(call PNR_RUN,$(RUN_DIR)/1_floorplan.log) flow/floorplan.tcl

$(RUN_DIR)/2_pdn.key: $(RUN_DIR)/1_floorplan.odb flow/pdn.tcl $(LAYOUT_COMMON) FORCE
	$(call write_key,$(filter-out FORCE,$^))

$(RUN_DIR)/2_pdn.odb: $(RUN_DIR)/2_pdn.key
	$(call PNR_RUN,$(RUN_DIR)/2_pdn.log) flow/pdn.tcl

$(RUN_DIR)/3_global_place.key: $(RUN_DIR)/2_pdn.odb flow/global_place.tcl flow/scan_stitch.tcl $(SDC_FILES) $(LAYOUT_COMMON) FORCE
	$(call write_key,$(filter-out FORCE,$^),FLOW_PLACE_DENSITY FLOW_SCAN_CHAINS)

$(RUN_DIR)/3_global_place.odb: $(RUN_DIR)/3_global_place.key
	$(call PNR_RUN,$(RUN_DIR)/3_global_place.log) flow/global_place.tcl

$(RUN_DIR)/4_place.key: $(RUN_DIR)/3_global_place.odb flow/place.tcl $(SDC_FILES) $(LAYOUT_COMMON) FORCE
	$(call write_key,$(filter-out FORCE,$^))

$(RUN_DIR)/4_place.def: $(RUN_DIR)/4_place.key
	$(call PNR_RUN,$(RUN_DIR)/4_place.log) flow/place.tcl

# Reports of the placed design
$(RUN_DIR)/reports/reports.key: $(RUN_DIR)/4_place.def flow/reports.tcl $(SDC_FILES) $(LAYOUT_COMMON) FORCE
	$(call write_key,$(filter-out FORCE,$^))

$(RUN_DIR)/reports/density.rpt $(RUN_DIR)/reports/timing.rpt &: $(RUN_DIR)/reports/reports.key
	$(call PNR_RUN,$(RUN_DIR)/reports/reports.log) flow/reports.tcl

# Early sign-off on the placed design
SIGNOFF_CONFIG ?= signoff/mdp_parser.toml

early: $(RUN_DIR)/4_place.def
	signoff run $(SIGNOFF_CONFIG) --early $(RUN_DIR)/4_place.def

# Equivalence of the synthesized and the placed netlist with the RTL
.PHONY: synth_equivalence place_equivalence
synth_equivalence: $(SYNTH_DIR)/mdp_parser.v
	$(EQCHECK_RUN) $(FLOW_KIT) $(SYNTH_DIR) $(SYNTH_DIR)/mdp_parser.v $(RUN_DIR)/equivalence $(STARTS_PER_BEAT) $(TOOL_THREADS) $(RTL_FILES)

place_equivalence: $(RUN_DIR)/4_place.def
	$(EQCHECK_RUN) $(FLOW_KIT) $(SYNTH_DIR) $(RUN_DIR)/4_place.v $(RUN_DIR)/place_equivalence $(STARTS_PER_BEAT) $(TOOL_THREADS) $(RTL_FILES)
