# mdp_parser

.DEFAULT_GOAL := flow

include tools/tools.mk
include flow/flow.mk
include flow/records.mk

.PHONY: flow
flow: place flow_reports

# Checks of every landing
SIGNOFF_CONFIG := signoff/mdp_parser.toml
CI_CHECKS ?= lock,design,bench,coverage,mutants
OPENROAD ?= openroad
PLACED_DEF := $(RUN_DIR)/4_place.def

.PHONY: ci function-checks check-floorplan check-withdrawn check-own check-docs

ci: check-docs function-checks place place_equivalence early check-floorplan check-withdrawn check-own check-xprop check-scan

# Every document builds without a warning
check-docs:
	python3 scripts/check_rst.py $(sort $(wildcard *.rst doc/*.rst runs/*.rst tools/*.rst))

function-checks:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_CHECKS) -j $(TOOL_THREADS) --out build/signoff/function

check-floorplan: $(PLACED_DEF)
	@mkdir -p $(RUN_DIR)/reports
	CHECK_DEF=$(PLACED_DEF) CHECK_FLOW_SCRIPT=flow/floorplan.tcl \
		$(OPENROAD) -exit -no_init scripts/check_floorplan.tcl > $(RUN_DIR)/reports/floorplan_check.rpt 2>&1 \
		|| { grep -E '^(ok|FAIL|  )' $(RUN_DIR)/reports/floorplan_check.rpt; exit 1; }
	@grep -E '^(ok|FAIL|floorplan)' $(RUN_DIR)/reports/floorplan_check.rpt

check-withdrawn: $(PLACED_DEF)
	python3 scripts/check_withdrawn_shape.py $(FLOW_KIT) $(SYNTH_DIR)/mdp_parser.v $(RUN_DIR)/4_place.v

check-own: $(PLACED_DEF)
	OPENROAD=$(OPENROAD) KLAYOUT_PYTHON=$(KLAYOUT_PYTHON) tests/check_own_checks.sh $(PLACED_DEF)

# Hand-off views for the top: GDS, abstract, a timing view per corner,
# netlist, parasitics and constraints
HANDOFF_DIR := build/handoff
HANDOFF_CORNERS := SS TT FF
HANDOFF_RUN = FLOW_HANDOFF=$(HANDOFF_DIR) HANDOFF_CORNER=$(1) $(PINNED) $(call PNR_RUN,$(HANDOFF_DIR)/$(1).log) flow/handoff.tcl

.PHONY: handoff signoff signoff-checks

handoff: $(FINAL_DIR)/mdp_parser.gds
	@mkdir -p $(HANDOFF_DIR)
	$(call HANDOFF_RUN,views)
	$(foreach corner,$(HANDOFF_CORNERS),$(call HANDOFF_RUN,$(corner)) &&) true
	cp $(FINAL_DIR)/mdp_parser.gds $(FINAL_DIR)/mdp_parser.v $(FINAL_DIR)/mdp_parser.spef constraints/mdp_parser_*.sdc $(HANDOFF_DIR)/
	@ls -l $(HANDOFF_DIR)

# Whole sign-off: the flow from a clean build to GDS, the sign-off command
# and the project's own checks of the layout
SIGNOFF_OUT := build/signoff/mdp_parser
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_FLAGS ?=

signoff:
	rm -rf $(SETUP_DIR) $(RUN_DIR)
	$(MAKE) gds
	$(MAKE) signoff-checks

# The project's own checks run first, on the build that the sign-off
# command then judges.
signoff-checks:
	status=0; \
	scripts/slvt_share $(FINAL_DIR)/mdp_parser.v || status=1; \
	python3 scripts/check_withdrawn_shape.py $(FLOW_KIT) $(SYNTH_DIR)/mdp_parser.v $(FINAL_DIR)/mdp_parser.v || status=1; \
	$(MAKE) check-floorplan check-xprop check-scan || status=1; \
	signoff run $(SIGNOFF_CONFIG) -j $(TOOL_THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) || status=1; \
	exit $$status

# Simulation checks of reset and scan
.PHONY: check-xprop check-scan

check-xprop: $(SYNTH_DIR)/mdp_parser.v
	SIMULATE=$(SIMULATE) tests/xprop/run_xprop.sh $(SYNTH_DIR)/mdp_parser.v

check-scan: $(PLACED_DEF)
	SIMULATE=$(SIMULATE) tests/scan/run_scan.sh $(RUN_DIR)/4_place.v $(RUN_DIR)/scan_chains.txt
