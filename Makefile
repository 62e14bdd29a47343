# mdp_parser

.DEFAULT_GOAL := flow

include tools/tools.mk
include flow/flow.mk
include flow/records.mk
include flow/functional_eco.mk
include flow/metal_eco_map.mk
include flow/metal_eco.mk
include flow/metal_eco_estimate.mk
include flow/outline_2x1.mk
include flow/outline_compact.mk
include flow/pin_order.mk
include flow/hold_classes.mk

.PHONY: flow
flow: place flow_reports

# Checks of every landing
SIGNOFF_CONFIG := signoff/mdp_parser_1200.toml
# The bench runs at the core_clk period of design.json, which the bench
# script alone does not read.
CORE_PERIOD_NS := $(shell python3 -c "import json; print(next(c['period_ns'] for c in json.load(open('design.json'))['clocks'] if c['port'] == 'core_clk'))")
CI_CHECKS ?= lock,design,bench,coverage,mutants
OPENROAD ?= openroad
PLACED_DEF := $(RUN_DIR)/4_place.def
# The scan chains take their final order in the clock tree stage.
CHAINED_DEF := $(RUN_DIR)/5_cts.def

# Every bench run in Verilator at the grade's period
.PHONY: bench bench-own
bench:
	PERIOD_NS=$(CORE_PERIOD_NS) tb/run_bench.sh

# The bench's own runs outside the sign-off's list: end-of-session packets
# at STARTS_PER_BEAT = 3, and time resets with the check on the capture
# register, which reaches inside the design
bench-own:
	BUILD=$(CHECK_WORK)/tb-k3 PERIOD_NS=$(CORE_PERIOD_NS) tb/run_bench.sh k3
	BUILD=$(CHECK_WORK)/tb-crossing PERIOD_NS=$(CORE_PERIOD_NS) tb/run_bench.sh crossing

.PHONY: ci function-checks check-floorplan check-spares check-withdrawn check-withdrawn-placed check-own check-docs

# The derivatives' parts run beside the main product's, each on cores of
# its own and at its own thread count.
CI_MAIN_CPUS ?= 0-7
CI_2X1_CPUS ?= 8-11
CI_COMPACT_CPUS ?= 12-14
.PHONY: ci-main ci-main-steps ci-2x1-cores ci-compact-cores

ci:
	$(MAKE) -j3 ci-main ci-2x1-cores ci-compact-cores

ci-main:
	taskset -c $(CI_MAIN_CPUS) $(MAKE) -j1 ci-main-steps FLOW_CPUS=$(CI_MAIN_CPUS)

ci-main-steps: check-docs function-checks bench-own place tree_equivalence early check-floorplan check-spares check-withdrawn-placed check-own check-xprop check-scan check-unmappable

ci-2x1-cores:
	taskset -c $(CI_2X1_CPUS) $(MAKE) -j1 ci-2x1 TOOL_THREADS=4 FLOW_CPUS=$(CI_2X1_CPUS)

ci-compact-cores:
	taskset -c $(CI_COMPACT_CPUS) $(MAKE) -j1 ci-compact TOOL_THREADS=3 FLOW_CPUS=$(CI_COMPACT_CPUS)

# The metal-only ECO's refusal of a change that the spares cannot take, on
# the clock tree stage, where the spares and the chains are final
.PHONY: check-unmappable
check-unmappable: $(CHAINED_DEF)
	$(MAKE) metal-eco-check-unmappable METAL_ECO_START=$(CHAINED_DEF)

# Every document builds without a warning
check-docs:
	python3 scripts/check_rst.py $(sort $(wildcard *.rst doc/*.rst runs/*.rst tools/*.rst))

function-checks:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_CHECKS) -j $(TOOL_THREADS) --out build/signoff/function

check-floorplan: $(CHAINED_DEF)
	@mkdir -p $(RUN_DIR)/reports
	CHECK_DEF=$(CHAINED_DEF) CHECK_FLOW_SCRIPT=flow/floorplan.tcl \
		$(OPENROAD) -exit -no_init scripts/check_floorplan.tcl > $(RUN_DIR)/reports/floorplan_check.rpt 2>&1 \
		|| { grep -E '^(ok|FAIL|  )' $(RUN_DIR)/reports/floorplan_check.rpt; exit 1; }
	@grep -E '^(ok|FAIL|floorplan)' $(RUN_DIR)/reports/floorplan_check.rpt

# Spare cell groups: the mix of each group, the distance from every point
# of the rows and from every register where changes land to a complete
# group, and the ties of the unused spares. make signoff runs it again on
# the final layout. The reaches are the specification's (section Spare
# cells). SPARE_METRIC measures them in a straight line (straight) or in
# x plus y (manhattan).
SPARE_REACH_UM ?= 32
SPARE_LANDING_REACH_UM ?= 18
SPARE_FLOP_REACH_UM ?= 36
SPARE_METRIC ?= straight
SPARE_LANDING := flow/spare_landing.txt
SPARE_DEF ?= $(PLACED_DEF)
export SPARE_REACH_UM SPARE_LANDING_REACH_UM SPARE_FLOP_REACH_UM SPARE_METRIC

check-spares: $(SPARE_DEF)
	@mkdir -p $(RUN_DIR)/reports
	@echo "spares: SPARE_METRIC=$(SPARE_METRIC)"
	python3 scripts/check_spares.py $(SPARE_DEF) flow/spare_cells.txt $(SPARE_REACH_UM) $(SPARE_LANDING_REACH_UM) $(SPARE_LANDING) \
		$(SPARE_FLOP_REACH_UM) > $(RUN_DIR)/reports/spare_check.rpt 2>&1 \
		|| { grep -E '^(ok|FAIL|     )' $(RUN_DIR)/reports/spare_check.rpt; exit 1; }
	@grep -E '^(ok|FAIL|spare)' $(RUN_DIR)/reports/spare_check.rpt

# Reaches of the spare groups on released final layouts, in both metrics.
# A reach miss is only reported, and a layout that is missing fails.
SPARE_REPORT_DEFS ?= build/flow/k2/final/mdp_parser.def build/flow_2x1/k2/final/mdp_parser.def
SPARE_REPORT_NAMES ?= 1.5 1.6
SPARE_REPORT ?= build/spare_reaches.rpt

.PHONY: report-spare-reaches
report-spare-reaches:
	python3 scripts/spare_reaches.py $(SPARE_REPORT) "$(SPARE_REPORT_NAMES)" "$(SPARE_REPORT_DEFS)" flow/spare_cells.txt \
		$(SPARE_REACH_UM) $(SPARE_LANDING_REACH_UM) $(SPARE_LANDING) $(SPARE_FLOP_REACH_UM)
	@cat $(SPARE_REPORT)

# Withdrawn SRAM shape: the technology setup's macro list and every
# netlist, abstract, timing view and layout that the block hands on
check-withdrawn-placed: $(PLACED_DEF)
	python3 scripts/check_withdrawn_shape.py $(FLOW_KIT) $(SETUP_DIR)/macros.txt $(SYNTH_DIR)/mdp_parser.v $(RUN_DIR)/4_place.v

check-withdrawn: $(PLACED_DEF)
	$(KLAYOUT_PYTHON) scripts/check_withdrawn_shape.py $(FLOW_KIT) $(SETUP_DIR)/macros.txt \
		$(SYNTH_DIR)/mdp_parser.v $(RUN_DIR)/4_place.v $(FINAL_DIR)/mdp_parser.v $(FINAL_DIR)/mdp_parser.gds \
		$(HANDOFF_DIR)/mdp_parser.v $(HANDOFF_DIR)/mdp_parser.lef $(HANDOFF_DIR)/mdp_parser.gds \
		$(HANDOFF_LIBS)

check-own: $(PLACED_DEF)
	OPENROAD=$(OPENROAD) KLAYOUT_PYTHON=$(KLAYOUT_PYTHON) SPARE_REACH_UM=$(SPARE_REACH_UM) tests/check_own_checks.sh $(PLACED_DEF)

# Hand-off views for the top
# make handoff builds every view from the final database and reads them
# back: GDS, abstract, netlist with its chain file, parasitics, and the
# constraints and a timing view for each mode and corner. The read-back
# compares the timing with the last sign-off run, which must be of the
# same layout. The layout sessions are pinned to HANDOFF_CPUS, so that
# make -j4 runs the corners side by side there.
HANDOFF_DIR ?= build/handoff
HANDOFF_WORK = $(HANDOFF_DIR)/work
HANDOFF_MODES := func shift
HANDOFF_CORNERS := SS TT FF
HANDOFF_CPUS ?= 8-11
HANDOFF_PINNED = $(if $(HANDOFF_CPUS),taskset -c $(HANDOFF_CPUS))
HANDOFF_PAIRS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode)_$(corner)))
HANDOFF_SDCS = $(foreach pair,$(HANDOFF_PAIRS),$(HANDOFF_DIR)/mdp_parser_$(pair).sdc)
HANDOFF_LIBS = $(foreach pair,$(HANDOFF_PAIRS),$(HANDOFF_DIR)/mdp_parser_$(pair).lib)
HANDOFF_VIEWS = $(HANDOFF_DIR)/mdp_parser.gds $(HANDOFF_DIR)/mdp_parser.lef $(HANDOFF_DIR)/mdp_parser.v \
	$(HANDOFF_DIR)/mdp_parser_scan_chains.txt $(HANDOFF_DIR)/mdp_parser_spares.txt $(HANDOFF_DIR)/mdp_parser.spef $(HANDOFF_SDCS) $(HANDOFF_LIBS)
HANDOFF_IDEAL_SDCS = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/mdp_parser_$(mode)_ideal.sdc)
HANDOFF_INSERTION = $(foreach pair,$(HANDOFF_PAIRS),$(HANDOFF_WORK)/insertion_$(pair).tcl)
HANDOFF_VIEW_SDCS = $(foreach pair,$(HANDOFF_PAIRS),$(HANDOFF_WORK)/mdp_parser_$(pair)_views.sdc)
HANDOFF_SESSION = HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_MODE=$(call mode_of,$*) HANDOFF_CORNER=$(call corner_of,$*)
mode_of = $(word 1,$(subst _, ,$(1)))
corner_of = $(word 2,$(subst _, ,$(1)))

.PHONY: handoff handoff-views check-handoff check-handoff-bad signoff signoff-checks
.SECONDARY: $(HANDOFF_INSERTION) $(HANDOFF_VIEW_SDCS)

handoff: check-handoff
	@ls -l $(HANDOFF_DIR)

handoff-views: $(HANDOFF_VIEWS)

$(HANDOFF_WORK):
	mkdir -p $@

# Copies of the flow's final views
$(HANDOFF_DIR)/mdp_parser.v: $(FINAL_DIR)/mdp_parser.def | $(HANDOFF_WORK)
	cp $(FINAL_DIR)/mdp_parser.v $@

$(HANDOFF_DIR)/mdp_parser_scan_chains.txt: $(FINAL_DIR)/mdp_parser.def | $(HANDOFF_WORK)
	cp $(RUN_DIR)/scan_chains.txt $@

# Spare cells with their places, for a later metal-only change
$(HANDOFF_DIR)/mdp_parser_spares.txt: $(FINAL_DIR)/mdp_parser.def flow/spare_list.py | $(HANDOFF_WORK)
	python3 flow/spare_list.py $< $@

$(HANDOFF_DIR)/mdp_parser.gds: $(FINAL_DIR)/mdp_parser.gds | $(HANDOFF_WORK)
	cp $< $@

# Abstract
$(HANDOFF_DIR)/mdp_parser.lef: $(FINAL_DIR)/mdp_parser.def flow/handoff_abstract.tcl | $(HANDOFF_WORK)
	HANDOFF_DIR=$(HANDOFF_DIR) $(HANDOFF_PINNED) $(call PNR_RUN,$(HANDOFF_WORK)/abstract.log) flow/handoff_abstract.tcl

# Parasitics, extracted by OpenROAD as the sign-off does
$(HANDOFF_DIR)/mdp_parser.spef: $(FINAL_DIR)/mdp_parser.def flow/handoff_extract.tcl | $(HANDOFF_WORK)
	HANDOFF_DIR=$(HANDOFF_DIR) $(HANDOFF_PINNED) $(OPENROAD) -no_splash -no_init -threads 4 -exit flow/handoff_extract.tcl \
		> $(HANDOFF_WORK)/extract.log 2>&1 || { tail -20 $(HANDOFF_WORK)/extract.log; exit 1; }
	@grep '^handoff:' $(HANDOFF_WORK)/extract.log

# Constraints with the budgets at the clock ports, for measuring the
# insertion delay of each mode and corner
$(HANDOFF_WORK)/mdp_parser_%_ideal.sdc: flow/handoff_sdc.tcl $(SDC_FILES) | $(HANDOFF_WORK)
	tclsh flow/handoff_sdc.tcl $* $@

$(HANDOFF_WORK)/insertion_%.tcl: $(HANDOFF_DIR)/mdp_parser.spef $(HANDOFF_IDEAL_SDCS) flow/handoff.tcl $(HANDOFF_TIMER_HOOK)
	HANDOFF_STEP=insertion $(HANDOFF_SESSION) $(HANDOFF_PINNED) $(call PNR_RUN,$(HANDOFF_WORK)/insertion_$*.log) flow/handoff.tcl

# Constraints by mode and corner, and the same without the boundary drive
# for the timing views
$(HANDOFF_DIR)/mdp_parser_%.sdc: $(HANDOFF_WORK)/insertion_%.tcl flow/handoff_sdc.tcl $(SDC_FILES)
	tclsh flow/handoff_sdc.tcl $(call mode_of,$*) $@ -corner $(call corner_of,$*) -insertion $<

$(HANDOFF_WORK)/mdp_parser_%_views.sdc: $(HANDOFF_WORK)/insertion_%.tcl flow/handoff_sdc.tcl $(SDC_FILES)
	tclsh flow/handoff_sdc.tcl $(call mode_of,$*) $@ -views -corner $(call corner_of,$*) -insertion $<

# Timing views, one session for each mode and corner
$(HANDOFF_DIR)/mdp_parser_%.lib: $(HANDOFF_WORK)/mdp_parser_%_views.sdc $(HANDOFF_DIR)/mdp_parser.spef flow/handoff.tcl $(HANDOFF_TIMER_HOOK)
	HANDOFF_STEP=view $(HANDOFF_SESSION) $(HANDOFF_PINNED) $(call PNR_RUN,$(HANDOFF_WORK)/view_$*.log) flow/handoff.tcl

# Read-back in fresh OpenROAD and KLayout sessions
# The timing of each mode and corner is read from its timing view and
# constraints alone, as the top reads them, and again from the netlist and
# parasitics with the same constraints, as a top times the block flat. The
# netlist sessions check the parasitics, the chain file and the exceptions
# that the timing views leave out.
SIGNOFF_REPORT ?= $(SIGNOFF_OUT)/report.json
HANDOFF_CHECK = HANDOFF_DIR=$(HANDOFF_DIR) SIGNOFF_REPORT=$(SIGNOFF_REPORT) CHECK_DEF=$(FINAL_DIR)/mdp_parser.def
HANDOFF_READ = $(HANDOFF_PINNED) $(OPENROAD) -no_splash -no_init -threads 1 -exit scripts/check_handoff.tcl
HANDOFF_CHECKS = $(foreach pair,$(HANDOFF_PAIRS),$(HANDOFF_WORK)/check_timing_$(pair).rpt) \
	$(foreach pair,$(HANDOFF_PAIRS),$(HANDOFF_WORK)/check_flat_$(pair).rpt) \
	$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/check_netlist_$(mode).rpt) \
	$(HANDOFF_WORK)/check_views.rpt $(HANDOFF_WORK)/check_layout.rpt

# Keep the log of a check, show its summary and keep the report only when it passes.
define handoff_report
	status=$$?; grep -E '^(check|FAIL)' $@.log; if [ $$status -eq 0 ]; then cp $@.log $@; else rm -f $@; exit 1; fi
endef

check-handoff: $(HANDOFF_CHECKS)

$(HANDOFF_WORK)/check_timing_%.rpt: $(HANDOFF_VIEWS) scripts/check_handoff.tcl FORCE
	@echo "check: reading back the $(call mode_of,$*) views at $(call corner_of,$*)"
	@CHECK_PART=timing CHECK_MODE=$(call mode_of,$*) CHECK_CORNER=$(call corner_of,$*) $(HANDOFF_CHECK) \
		$(HANDOFF_READ) > $@.log 2>&1; $(handoff_report)

$(HANDOFF_WORK)/check_flat_%.rpt: $(HANDOFF_VIEWS) scripts/check_handoff.tcl FORCE
	@echo "check: timing the netlist and parasitics flat in $(call mode_of,$*) at $(call corner_of,$*)"
	@CHECK_PART=flat CHECK_MODE=$(call mode_of,$*) CHECK_CORNER=$(call corner_of,$*) $(HANDOFF_CHECK) \
		$(HANDOFF_READ) > $@.log 2>&1; $(handoff_report)

$(HANDOFF_WORK)/check_netlist_%.rpt: $(HANDOFF_VIEWS) scripts/check_handoff.tcl FORCE
	@echo "check: reading back the netlist and parasitics with the $* constraints"
	@CHECK_PART=netlist CHECK_MODE=$* $(HANDOFF_CHECK) $(HANDOFF_READ) > $@.log 2>&1; $(handoff_report)

$(HANDOFF_WORK)/check_views.rpt: $(HANDOFF_VIEWS) scripts/check_handoff.tcl FORCE
	@echo "check: reading back the abstract and the timing views"
	@CHECK_PART=views $(HANDOFF_CHECK) $(HANDOFF_READ) > $@.log 2>&1; $(handoff_report)

$(HANDOFF_WORK)/check_layout.rpt: $(HANDOFF_VIEWS) scripts/check_handoff_layout.py FORCE
	@echo "check: reading back the GDS and the abstract in KLayout"
	@$(HANDOFF_PINNED) $(KLAYOUT_PYTHON) scripts/check_handoff_layout.py $(HANDOFF_DIR) $(FINAL_DIR)/mdp_parser.def \
		$(FLOW_KIT) $(HANDOFF_DIR)/mdp_parser.v > $@.log 2>&1; $(handoff_report)

# The read-back must reject a hand-off SDC without one of its exceptions,
# an abstract without one of its pins, and the SS constraints given as the
# FF ones to the flat timing. Each bad set links the good views and
# replaces one file, and counts as rejected only for the fault that it
# holds.
HANDOFF_BAD = $(HANDOFF_WORK)/bad

define handoff_expect_failure
	@$(3) > $(HANDOFF_BAD)/$(1).log 2>&1; \
	if line=$$(grep -m1 -E '^FAIL.*$(2)' $(HANDOFF_BAD)/$(1).log); then \
		echo "ok   $(1): rejected ($$line)"; \
	else \
		echo "FAIL $(1): the read-back did not reject the bad input"; exit 1; \
	fi
endef

check-handoff-bad: $(HANDOFF_VIEWS)
	rm -rf $(HANDOFF_BAD)
	for set in sdc lef corner; do \
		mkdir -p $(HANDOFF_BAD)/$$set; \
		for file in $(notdir $(HANDOFF_VIEWS)); do ln -s $(abspath $(HANDOFF_DIR))/$$file $(HANDOFF_BAD)/$$set/; done; \
	done
	rm $(HANDOFF_BAD)/sdc/mdp_parser_func_FF.sdc
	sed '/^set_false_path -hold -through/d' $(HANDOFF_DIR)/mdp_parser_func_FF.sdc > $(HANDOFF_BAD)/sdc/mdp_parser_func_FF.sdc
	rm $(HANDOFF_BAD)/lef/mdp_parser.lef
	sed '/^  PIN pl_data\[7\]$$/,/^  END pl_data\[7\]$$/d' $(HANDOFF_DIR)/mdp_parser.lef > $(HANDOFF_BAD)/lef/mdp_parser.lef
	rm $(HANDOFF_BAD)/corner/mdp_parser_func_FF.sdc
	cp $(HANDOFF_DIR)/mdp_parser_func_SS.sdc $(HANDOFF_BAD)/corner/mdp_parser_func_FF.sdc
	$(call handoff_expect_failure,missing_exception,set_false_path -hold -through,CHECK_PART=timing CHECK_MODE=func CHECK_CORNER=FF \
		$(HANDOFF_CHECK) HANDOFF_DIR=$(HANDOFF_BAD)/sdc $(HANDOFF_READ))
	$(call handoff_expect_failure,missing_pin_views,pl_data\[7\],CHECK_PART=views $(HANDOFF_CHECK) HANDOFF_DIR=$(HANDOFF_BAD)/lef \
		$(HANDOFF_READ))
	$(call handoff_expect_failure,wrong_corner_flat,flat (setup|hold) WNS,CHECK_PART=flat CHECK_MODE=func CHECK_CORNER=FF \
		$(HANDOFF_CHECK) HANDOFF_DIR=$(HANDOFF_BAD)/corner $(HANDOFF_READ))
	$(call handoff_expect_failure,missing_pin_layout,pl_data\[7\],$(HANDOFF_PINNED) $(KLAYOUT_PYTHON) scripts/check_handoff_layout.py \
		$(HANDOFF_BAD)/lef $(FINAL_DIR)/mdp_parser.def $(FLOW_KIT) $(HANDOFF_DIR)/mdp_parser.v)

# Each input's worst setup and hold slack read from the timing views with
# the hand-off SDC, against the netlist and parasitics timed flat with the
# read-back's constraints, for one mode and corner. The read-back itself
# compares only the worst path of each mode and corner. It reads the work
# files of make check-handoff, which must have run on the same build.
PORT_VIEWS_MODE ?= func
PORT_VIEWS_CORNER ?= FF
PORT_VIEWS = $(HANDOFF_WORK)/port_views_$(PORT_VIEWS_MODE)_$(PORT_VIEWS_CORNER)
.PHONY: report-port-views
report-port-views:
	for part in views flat; do \
		HANDOFF_DIR=$(HANDOFF_DIR) PORT_VIEWS_PART=$$part PORT_VIEWS_MODE=$(PORT_VIEWS_MODE) PORT_VIEWS_CORNER=$(PORT_VIEWS_CORNER) \
		PORT_VIEWS_OUT=$(PORT_VIEWS)_$$part.txt $(HANDOFF_PINNED) $(OPENROAD) -no_splash -no_init -threads 1 -exit scripts/port_views.tcl \
		> $(PORT_VIEWS)_$$part.log 2>&1 || { grep -E '^FAIL' $(PORT_VIEWS)_$$part.log; tail -5 $(PORT_VIEWS)_$$part.log; exit 1; }; \
	done
	python3 scripts/port_views.py $(PORT_VIEWS)_views.txt $(PORT_VIEWS)_flat.txt "$(PORT_VIEWS_MODE) at $(PORT_VIEWS_CORNER), $(HANDOFF_DIR)" \
		> $(PORT_VIEWS).rpt
	@grep -E '^(setup|hold)' $(PORT_VIEWS).rpt

# Pins of the abstract against an earlier release
# RELEASE_LEF names that release's abstract, built by make handoff on its
# own commit. The comparison must also reject a copy of it with one pin
# moved by 1 um.
RELEASE_LEF ?=

.PHONY: check-lef-pins
check-lef-pins: $(HANDOFF_DIR)/mdp_parser.lef
	@test -n "$(RELEASE_LEF)" || { echo "FAIL RELEASE_LEF names no abstract"; exit 1; }
	python3 scripts/compare_lef_pins.py $(RELEASE_LEF) $(HANDOFF_DIR)/mdp_parser.lef
	@mkdir -p $(HANDOFF_BAD)
	@sed '/^  PIN pl_data\[7\]$$/,/^  END/s/RECT  0 13\.488 0\.084 13\.512/RECT  0 14.488 0.084 14.512/' $(RELEASE_LEF) > $(HANDOFF_BAD)/moved_pin.lef
	@if python3 scripts/compare_lef_pins.py $(RELEASE_LEF) $(HANDOFF_BAD)/moved_pin.lef > $(HANDOFF_BAD)/moved_pin.log; then \
		echo "FAIL the pin comparison passed an abstract with pl_data[7] moved"; exit 1; \
	else \
		echo "ok   the pin comparison rejected a moved pin: $$(grep -m1 '^FAIL' $(HANDOFF_BAD)/moved_pin.log)"; \
	fi

# Whole sign-off: the flow from a clean build to GDS, the sign-off command
# and the project's own checks of the layout
SIGNOFF_OUT := build/signoff/mdp_parser_1200
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_FLAGS ?=

signoff:
	rm -rf $(SETUP_DIR) $(RUN_DIR) $(HANDOFF_DIR)
	$(MAKE) gds
	$(MAKE) signoff-checks

# The project's own checks run first, on the build that the sign-off
# command then judges. The stalls power check needs that run's report, so
# it follows it. The hand-off views come next, since their read-back
# compares with that run, and the withdrawn-shape check then covers them.
# The mass refusal bench run is too long for the command's bench.
signoff-checks:
	status=0; \
	scripts/slvt_share $(FINAL_DIR)/mdp_parser.v || status=1; \
	$(MAKE) check-floorplan check-xprop check-scan || status=1; \
	$(MAKE) check-spares SPARE_DEF=$(FINAL_DIR)/mdp_parser.def || status=1; \
	BUILD=$(CHECK_WORK)/tb-long PERIOD_NS=$(CORE_PERIOD_NS) tb/run_bench.sh long || status=1; \
	$(MAKE) bench-own || status=1; \
	signoff run $(SIGNOFF_CONFIG) -j $(TOOL_THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) || status=1; \
	$(if $(STALLS_CONFIG),$(MAKE) check-stalls-power || status=1;) \
	$(MAKE) handoff || status=1; \
	$(MAKE) check-withdrawn || status=1; \
	exit $$status

# Power bound on test=stalls
# An outline whose specification bounds its power on the stalls run names
# that run's configuration, output folder and bound. The configuration is
# run with --only power on the build that the sign-off command has just
# judged, and the check fails unless both runs read the same layout.
STALLS_CONFIG ?=
STALLS_SIGNOFF_OUT ?=
STALLS_POWER_MAX ?=
.PHONY: check-stalls-power

check-stalls-power:
	@test -n "$(STALLS_CONFIG)" -a -n "$(STALLS_SIGNOFF_OUT)" -a -n "$(STALLS_POWER_MAX)" || \
		{ echo "FAIL this outline names no stalls configuration, output folder or power bound"; exit 1; }
	signoff run $(STALLS_CONFIG) --only power -j $(TOOL_THREADS) --out $(STALLS_SIGNOFF_OUT)
	python3 scripts/check_stalls_power.py $(STALLS_SIGNOFF_OUT)/report.json $(SIGNOFF_OUT)/report.json test=stalls $(STALLS_POWER_MAX)

# Simulation checks of reset and scan
# Each outline keeps its simulation folders under its own CHECK_WORK.
CHECK_WORK ?= build
.PHONY: check-xprop check-scan

check-xprop: $(SYNTH_DIR)/mdp_parser.v
	WORK=$(CHECK_WORK)/xprop SIMULATE=$(SIMULATE) tests/xprop/run_xprop.sh $(SYNTH_DIR)/mdp_parser.v

check-scan: $(CHAINED_DEF)
	WORK=$(CHECK_WORK)/scan SIMULATE=$(SIMULATE) tests/scan/run_scan.sh $(RUN_DIR)/5_cts.v $(RUN_DIR)/scan_chains.txt
