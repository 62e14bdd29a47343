# Metal-only ECO: the patched sources, their two syntheses and the patch
# onto the spares
#
# The change comes as patches in eco/ (METAL_ECO_PATCHES), applied to a
# copy of the RTL, interface text, model and bench under METAL_ECO_DIR.
# The start is the final DEF of the base with its fill.

METAL_ECO_PATCHES ?= $(sort $(wildcard eco/*.patch))
METAL_ECO_DIR ?= build/metal_eco
METAL_ECO_SRC := $(METAL_ECO_DIR)/src
METAL_ECO_START ?= $(FINAL_DIR)/mdp_parser.def
METAL_ECO_CHAINS ?= $(RUN_DIR)/scan_chains.txt
METAL_ECO_RUN ?= $(METAL_ECO_DIR)/layout
METAL_ECO_MAPPED := $(METAL_ECO_RUN)/patch.tcl
# A hand-written patch file may be given in place of the mapped one
METAL_ECO_PATCH ?= $(METAL_ECO_MAPPED)
METAL_ECO_SOURCES := $(RTL_FILES) $(sort $(wildcard model/* tb/*.sv tb/*.sh tb/cells/*)) doc/interface.rst
# A spare may lie at most this far from the centre of the pins that it
# joins, and a spare buffer or inverter this far from its driver or loads.
# It is the reach of a spare flip-flop in the design specification (section
# Spare cells), the largest of the plan's reaches.
METAL_ECO_REACH_UM ?= 36
export METAL_ECO_REACH_UM
# Rules of the mapping, each of which can be left out to measure it alone:
# join (the late net passes the fewest gates), slack (spares chosen by the
# base's slack), drive (new loads within the slew limit) and upstream (a
# term that would arrive late beside the endpoint joins the early inputs of
# the gate where the late nets enter)
# On the 1.5 base the join rule sent the output register's late select
# through two new gates (-96.1 ps against -52.1 ps without it), so it is
# left out (run metal-eco-rehearsal-1.5).
METAL_ECO_RULES ?= slack drive upstream
export METAL_ECO_RULES

.PHONY: metal-eco-source metal-eco-synth metal-eco-map

metal-eco-source: $(METAL_ECO_SRC)/patched
metal-eco-synth: $(METAL_ECO_DIR)/synth/mdp_parser.v $(METAL_ECO_DIR)/spare_synth/mdp_parser.v
metal-eco-map: $(METAL_ECO_MAPPED)

# Copy the sources and apply the patches of the change
$(METAL_ECO_SRC)/source.key: $(METAL_ECO_SOURCES) $(METAL_ECO_PATCHES) FORCE
	$(call write_key,$(filter-out FORCE,$^))

$(METAL_ECO_SRC)/patched: $(METAL_ECO_SRC)/source.key
	rm -rf $(METAL_ECO_SRC)/rtl $(METAL_ECO_SRC)/model $(METAL_ECO_SRC)/tb $(METAL_ECO_SRC)/doc
	mkdir -p $(METAL_ECO_SRC)/doc
	cp -r rtl model tb $(METAL_ECO_SRC)/
	cp doc/interface.rst $(METAL_ECO_SRC)/doc/
	@test -n "$(METAL_ECO_PATCHES)" || { echo "metal eco: no patch given"; exit 1; }
	for patch in $(METAL_ECO_PATCHES); do \
		echo "metal eco: applying $$patch"; \
		patch -p1 --no-backup-if-mismatch -d $(METAL_ECO_SRC) < $$patch || exit 1; \
	done
	touch $@

METAL_ECO_RTL_FILES = $(patsubst rtl/%,$(METAL_ECO_SRC)/rtl/%,$(RTL_FILES))

# Synthesis of the patched RTL with the flow's settings, for the checks
$(METAL_ECO_DIR)/synth/synth.key: $(METAL_ECO_SRC)/patched $(SYNTH_SCRIPT) $(SDC_FILES) $(FLOW_KIT) FORCE
	$(call write_key,$(METAL_ECO_RTL_FILES) $(SYNTH_SCRIPT) $(SDC_FILES) $(FLOW_KIT),STARTS_PER_BEAT)

$(METAL_ECO_DIR)/synth/mdp_parser.v: $(METAL_ECO_DIR)/synth/synth.key
	@echo "metal eco: synthesis of the patched RTL"
	$(PINNED) $(call SYNTH_RUN,$(@D)) $(FLOW_KIT) $(@D) $(STARTS_PER_BEAT) $(TOOL_THREADS) \
		$(SDC_FUNC) $(METAL_ECO_RTL_FILES) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@tclsh flow/count_cells.tcl $@ | tee $(@D)/counts.rpt

# Synthesis of the patched RTL on the spare types, with the plain twin of
# the spare flip-flop
$(METAL_ECO_DIR)/spare_types.txt: flow/spare_cells.txt
	@mkdir -p $(@D)
	{ awk '!/^#/ && NF && $$1 !~ /^SDFH/ {print $$1}' $<; echo DFFHQNx1_ASAP7_75t_R; } > $@

$(METAL_ECO_DIR)/spare_synth/synth.key: $(METAL_ECO_SRC)/patched $(METAL_ECO_DIR)/spare_types.txt $(SYNTH_SCRIPT) $(SDC_FILES) $(FLOW_KIT) FORCE
	$(call write_key,$(METAL_ECO_RTL_FILES) $(METAL_ECO_DIR)/spare_types.txt $(SYNTH_SCRIPT) $(SDC_FILES) $(FLOW_KIT),STARTS_PER_BEAT)

$(METAL_ECO_DIR)/spare_synth/mdp_parser.v: $(METAL_ECO_DIR)/spare_synth/synth.key
	@echo "metal eco: synthesis of the patched RTL on the spare types"
	SYNTH_CELLS=$(METAL_ECO_DIR)/spare_types.txt $(PINNED) $(call SYNTH_RUN,$(@D)) $(FLOW_KIT) $(@D) $(STARTS_PER_BEAT) $(TOOL_THREADS) \
		$(SDC_FUNC) $(METAL_ECO_RTL_FILES) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@tclsh flow/count_cells.tcl $@ | tee $(@D)/counts.rpt

# Connectivity and places of the base
$(METAL_ECO_DIR)/start.key: $(METAL_ECO_START) flow/metal_eco_dump.tcl $(LAYOUT_COMMON) FORCE
	$(call write_key,$(filter-out FORCE,$^))

$(METAL_ECO_DIR)/start.txt: $(METAL_ECO_DIR)/start.key
	METAL_ECO_START=$(METAL_ECO_START) METAL_ECO_DUMP=$@ $(PINNED) $(call PNR_RUN,$(METAL_ECO_DIR)/start.log) flow/metal_eco_dump.tcl

# Base timing: one session per corner on the base layout, setup at SS and
# hold at FF, with the base's own parasitics where it has them
METAL_ECO_START_SPEF ?= $(if $(filter $(FINAL_DIR)/mdp_parser.def,$(METAL_ECO_START)),$(FINAL_DIR)/mdp_parser.spef)
METAL_ECO_SLACK := $(METAL_ECO_DIR)/base_slack
METAL_ECO_SLACK_SESSION = FLOW_RUN=$(METAL_ECO_SLACK) METAL_ECO_START=$(METAL_ECO_START) METAL_ECO_SLACK_SPEF=$(METAL_ECO_START_SPEF) $(PINNED)

$(METAL_ECO_SLACK)/slack.key: $(METAL_ECO_START) $(METAL_ECO_START_SPEF) flow/metal_eco_slack.tcl $(SDC_FILES) $(HANDOFF_TIMER_HOOK) $(LAYOUT_COMMON) FORCE
	$(call write_key,$(filter-out FORCE,$^))

$(METAL_ECO_SLACK)/SS.txt $(METAL_ECO_SLACK)/FF.txt &: $(METAL_ECO_SLACK)/slack.key
	for corner in SS FF; do \
		METAL_ECO_SLACK_CORNER=$$corner METAL_ECO_SLACK_OUT=$(METAL_ECO_SLACK)/$$corner.txt $(METAL_ECO_SLACK_SESSION) \
			$(call PNR_RUN,$(METAL_ECO_SLACK)/$$corner.log) flow/metal_eco_slack.tcl > /dev/null \
			|| { tail -n 20 $(METAL_ECO_SLACK)/$$corner.log; exit 1; }; \
		grep -h '^metal eco:' $(METAL_ECO_SLACK)/$$corner.log; \
	done

# Changed endpoints, their cones on spare types, the spares that they take
# and the new registers' places on the chains
$(METAL_ECO_RUN)/map.key: $(SYNTH_DIR)/mdp_parser.v $(METAL_ECO_DIR)/synth/mdp_parser.v $(METAL_ECO_DIR)/spare_synth/mdp_parser.v \
		$(METAL_ECO_DIR)/start.txt $(METAL_ECO_CHAINS) $(METAL_ECO_SLACK)/SS.txt $(METAL_ECO_SLACK)/FF.txt \
		flow/metal_eco_map.py flow/eco_cones.py FORCE
	$(call write_key,$(filter-out FORCE,$^),METAL_ECO_REACH_UM METAL_ECO_RULES)

$(METAL_ECO_MAPPED): $(METAL_ECO_RUN)/map.key
	python3 flow/metal_eco_map.py $(FLOW_KIT) $(SYNTH_DIR)/mdp_parser.v $(METAL_ECO_DIR)/synth/mdp_parser.v \
		$(METAL_ECO_DIR)/spare_synth/mdp_parser.v $(METAL_ECO_DIR)/start.txt $(METAL_ECO_CHAINS) \
		$@.new $(METAL_ECO_RUN)/patch.rpt $(METAL_ECO_RUN)/scan_chains.txt \
		$(METAL_ECO_SLACK)/SS.txt $(METAL_ECO_SLACK)/FF.txt
	mv -f $@.new $@

# Design file of the patched copy: the RTL, model, bench and interface
# text of the copy, everything else as design.json
$(METAL_ECO_DIR)/design.json: design.json $(METAL_ECO_SRC)/patched
	python3 -c 'import json, re, sys; \
		design = json.load(open("design.json")); \
		moved = lambda path: re.sub(r"^(rtl|model|tb|doc)/", "$(METAL_ECO_SRC)/\\1/", path); \
		design["files"] = [moved(path) for path in design["files"]]; \
		design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]; \
		design["spec"] = moved(design["spec"]); \
		design["model"] = moved(design["model"]); \
		json.dump(design, open(sys.argv[1], "w"), indent=2)' $@

# The mapping must refuse a change that needs more spares of a type than
# lie within reach: the planted change counts held edges in 24 new
# registers at the east end, where five groups hold 20 spare flip-flops.
METAL_ECO_UNMAPPABLE ?= tests/metal_eco/refused/rtl.patch
METAL_ECO_UNMAPPABLE_DIR := build/metal_eco_unmappable

.PHONY: metal-eco-check-unmappable
metal-eco-check-unmappable:
	@mkdir -p $(METAL_ECO_UNMAPPABLE_DIR)
	@rm -f $(METAL_ECO_UNMAPPABLE_DIR)/layout/patch.tcl
	@if $(MAKE) --no-print-directory metal-eco-map METAL_ECO_DIR=$(METAL_ECO_UNMAPPABLE_DIR) \
		METAL_ECO_PATCHES=$(METAL_ECO_UNMAPPABLE) > $(METAL_ECO_UNMAPPABLE_DIR)/map.log 2>&1; then \
		echo "FAIL the mapping took the change of $(METAL_ECO_UNMAPPABLE)"; exit 1; \
	elif line=$$(grep -m1 'metal eco: refused' $(METAL_ECO_UNMAPPABLE_DIR)/map.log); then \
		echo "ok   the mapping refused the change of $(METAL_ECO_UNMAPPABLE): $${line#*refused: }"; \
	else \
		tail -5 $(METAL_ECO_UNMAPPABLE_DIR)/map.log; \
		echo "FAIL the mapping stopped on $(METAL_ECO_UNMAPPABLE) without refusing it"; exit 1; \
	fi

# Sign-off of a metal-only change: the command with the stage's own
# configuration, and the project's own checks on the changed layout
METAL_ECO_CONFIG ?= signoff/mdp_parser_1200_metal_eco.toml
METAL_ECO_SIGNOFF_OUT ?= build/signoff/mdp_parser_1200-metal-eco
METAL_ECO_REHEARSAL := $(sort $(wildcard tests/metal_eco/*.patch))

.PHONY: metal-eco-signoff metal-eco-checks metal-eco-rehearsal

# The estimate runs first, and a change that it shows missing stops there
metal-eco-signoff: metal-eco $(METAL_ECO_DIR)/design.json
	$(MAKE) metal-eco-estimate
	status=0; \
	$(MAKE) metal-eco-checks || status=1; \
	signoff run $(METAL_ECO_CONFIG) -j $(TOOL_THREADS) $(SIGNOFF_FLAGS) --out $(METAL_ECO_SIGNOFF_OUT) || status=1; \
	exit $$status

metal-eco-checks: metal-eco
	status=0; \
	mkdir -p $(METAL_ECO_RUN)/reports; \
	CHECK_DEF=$(METAL_ECO_FINAL)/mdp_parser.def CHECK_FLOW_SCRIPT=flow/floorplan.tcl \
		$(OPENROAD) -exit -no_init scripts/check_floorplan.tcl > $(METAL_ECO_RUN)/reports/floorplan_check.rpt 2>&1 || status=1; \
	grep -E '^(ok|FAIL|  )' $(METAL_ECO_RUN)/reports/floorplan_check.rpt; \
	python3 scripts/check_spares.py $(METAL_ECO_FINAL)/mdp_parser.def flow/spare_cells.txt $(SPARE_REACH_UM) \
		> $(METAL_ECO_RUN)/reports/spare_check.rpt 2>&1 || status=1; \
	grep -E '^(ok|FAIL|spares:)' $(METAL_ECO_RUN)/reports/spare_check.rpt; \
	SIMULATE=$(SIMULATE) tests/scan/run_scan.sh $(METAL_ECO_FINAL)/mdp_parser.v $(METAL_ECO_RUN)/scan_chains.txt || status=1; \
	scripts/slvt_share $(METAL_ECO_FINAL)/mdp_parser.v || status=1; \
	BUILD=$(METAL_ECO_DIR)/tb-long PERIOD_NS=$(CORE_PERIOD_NS) $(METAL_ECO_SRC)/tb/run_bench.sh long || status=1; \
	exit $$status

# The stage's own test: the stall flag change of tests/metal_eco on the base
metal-eco-rehearsal:
	$(MAKE) metal-eco-signoff METAL_ECO_PATCHES="$(METAL_ECO_REHEARSAL)"

# The second rehearsed change: a zero byte count on an end beat taken as a
# full beat, with its own build folder and sign-off configuration
METAL_ECO_FULL_BEAT := $(sort $(wildcard tests/metal_eco_full_beat/*.patch))

.PHONY: metal-eco-full-beat
metal-eco-full-beat:
	$(MAKE) metal-eco-signoff METAL_ECO_PATCHES="$(METAL_ECO_FULL_BEAT)" METAL_ECO_DIR=build/metal_eco_full_beat \
		METAL_ECO_CONFIG=signoff/mdp_parser_1200_metal_eco_full_beat.toml \
		METAL_ECO_SIGNOFF_OUT=build/signoff/mdp_parser_1200-metal-eco-full-beat
