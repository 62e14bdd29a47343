# mdp_parser

.DEFAULT_GOAL := flow

include tools/tools.mk
include flow/flow.mk

.PHONY: flow
flow: place flow_reports

# Checks of every landing
SIGNOFF_CONFIG := signoff/mdp_parser.toml
CI_CHECKS ?= lock,design,bench
OPENROAD ?= openroad
PLACED_DEF := $(RUN_DIR)/4_place.def

.PHONY: ci function-checks check-floorplan check-withdrawn check-own

ci: function-checks place place_equivalence early check-floorplan check-withdrawn check-own

function-checks:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_CHECKS) --out build/signoff/function

check-floorplan: $(PLACED_DEF)
	CHECK_DEF=$(PLACED_DEF) CHECK_FLOW_SCRIPT=flow/floorplan.tcl \
		$(OPENROAD) -exit -no_init scripts/check_floorplan.tcl > $(RUN_DIR)/reports/floorplan_check.rpt 2>&1 \
		|| { grep -E '^(ok|FAIL|  )' $(RUN_DIR)/reports/floorplan_check.rpt; exit 1; }
	@grep -E '^(ok|FAIL|floorplan)' $(RUN_DIR)/reports/floorplan_check.rpt

check-withdrawn: $(PLACED_DEF)
	python3 scripts/check_withdrawn_shape.py $(FLOW_KIT) $(SYNTH_DIR)/mdp_parser.v $(RUN_DIR)/4_place.v

check-own: $(PLACED_DEF)
	OPENROAD=$(OPENROAD) tests/check_own_checks.sh $(PLACED_DEF)
