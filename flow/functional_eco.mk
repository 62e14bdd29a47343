# Functional ECO on the routed layout
# A change made as an ECO keeps its RTL, interface text, model and bench
# changes as patches in eco/, with the design file of the patched copy
# (eco/design.json) and a sign-off configuration of its own
# (signoff/mdp_parser_eco.toml with its frozen table). These rules apply
# them to a copy of the sources and patch the routed database of this
# build, so that no cell of it moves.

ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SOURCES := $(RTL_FILES) $(sort $(wildcard model/* tb/*.sv tb/*.sh tb/cells/*)) doc/interface.rst

.PHONY: eco-source

eco-source: $(ECO_SRC)/patched

# Copy the sources and apply the patches of the change
$(ECO_SRC)/source.key: $(ECO_SOURCES) $(ECO_PATCHES) FORCE
	$(call write_key,$(filter-out FORCE,$^))

$(ECO_SRC)/patched: $(ECO_SRC)/source.key
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/model $(ECO_SRC)/tb $(ECO_SRC)/doc
	mkdir -p $(ECO_SRC)/doc
	cp -r rtl model tb $(ECO_SRC)/
	cp doc/interface.rst $(ECO_SRC)/doc/
	for patch in $(ECO_PATCHES); do \
		echo "eco: applying $$patch"; \
		patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; \
	done
	touch $@

# Synthesis of the patched RTL, with the flow's script and settings
ECO_ROOT := $(ECO_DIR)/flow
ECO_RUN := $(ECO_ROOT)/k$(STARTS_PER_BEAT)
ECO_SYNTH_DIR := $(ECO_RUN)/synth
ECO_RTL_FILES = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL_FILES))

.PHONY: eco-synth
eco-synth: $(ECO_SYNTH_DIR)/mdp_parser.v

$(ECO_SYNTH_DIR)/synth.key: $(ECO_SRC)/patched $(SYNTH_SCRIPT) $(SDC_FILES) $(FLOW_KIT) FORCE
	$(call write_key,$(ECO_RTL_FILES) $(SYNTH_SCRIPT) $(SDC_FILES) $(FLOW_KIT),STARTS_PER_BEAT)

$(ECO_SYNTH_DIR)/mdp_parser.v: $(ECO_SYNTH_DIR)/synth.key
	@echo "eco: synthesis of the patched RTL at STARTS_PER_BEAT=$(STARTS_PER_BEAT)"
	$(call SYNTH_RUN,$(ECO_SYNTH_DIR)) $(FLOW_KIT) $(ECO_SYNTH_DIR) $(STARTS_PER_BEAT) $(TOOL_THREADS) \
		$(SDC_FUNC) $(ECO_RTL_FILES) > $(ECO_SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	@tclsh flow/count_cells.tcl $@ | tee $(ECO_SYNTH_DIR)/counts.rpt

# Layout of the ECO, on the routed database after its timing repair and
# before its fill, so that no filler of the start is moved or removed
ECO_START := $(RUN_DIR)/7_eco
ECO_FINAL := $(ECO_RUN)/final
ECO_LAYOUT = FLOW_RUN=$(ECO_RUN) $(PINNED)
# Setup margin of the repair before routing, on global routes
ECO_SETUP_MARGIN ?= 40
export ECO_SETUP_MARGIN

.PHONY: eco-patch eco-route eco-layout eco-gds
eco-patch: $(ECO_RUN)/patch.tcl
eco-route: $(ECO_RUN)/7_route.def
eco-layout: $(ECO_FINAL)/mdp_parser.def
eco-gds: $(ECO_FINAL)/mdp_parser.gds

# Connectivity of the start database
$(ECO_RUN)/start.key: $(ECO_START).odb flow/eco_dump.tcl $(LAYOUT_COMMON) FORCE
	$(call write_key,$(filter-out FORCE,$^))

$(ECO_RUN)/start.txt: $(ECO_RUN)/start.key
	ECO_START_DB=$(ECO_START).odb ECO_DUMP=$@ $(ECO_LAYOUT) $(call PNR_RUN,$(ECO_RUN)/start.log) flow/eco_dump.tcl

# Changed endpoints, their cones and the cells that they free
$(ECO_RUN)/patch.key: $(SYNTH_DIR)/mdp_parser.v $(ECO_SYNTH_DIR)/mdp_parser.v $(ECO_RUN)/start.txt flow/eco_cones.py FORCE
	$(call write_key,$(filter-out FORCE,$^))

$(ECO_RUN)/patch.tcl: $(ECO_RUN)/patch.key
	python3 flow/eco_cones.py $(FLOW_KIT) $(SYNTH_DIR)/mdp_parser.v $(ECO_SYNTH_DIR)/mdp_parser.v \
		$(ECO_RUN)/start.txt $@.new $(ECO_RUN)/patch.rpt $(ECO_RUN)/frozen.toml
	mv -f $@.new $@

# Patch, place and route the new cones
$(ECO_RUN)/7_route.key: $(ECO_START).odb $(ECO_RUN)/patch.tcl flow/eco_patch.tcl $(SDC_FILES) $(LATE_COMMON) FORCE
	$(call write_key,$(filter-out FORCE,$^),ECO_SETUP_MARGIN FLOW_SLEW_MARGIN)

$(ECO_RUN)/7_route.def: $(ECO_RUN)/7_route.key
	ECO_START_DB=$(ECO_START).odb ECO_PATCH=$(ECO_RUN)/patch.tcl $(ECO_LAYOUT) \
		$(call PNR_RUN,$(ECO_RUN)/7_route.log) flow/eco_patch.tcl

# The flow's own timing repair, fill and views, on the ECO's run folder
$(ECO_RUN)/7_eco.key: $(ECO_RUN)/7_route.def flow/eco.tcl $(sort $(SDC_FILES) $(FLOW_SDC)) $(LATE_COMMON) FORCE
	$(call write_key,$(filter-out FORCE,$^),FLOW_SETUP_MARGIN FLOW_ECO_HOLD_MARGIN)

$(ECO_RUN)/7_eco.def: $(ECO_RUN)/7_eco.key
	FLOW_SHIFT_SDC=$(SDC_SHIFT) $(ECO_LAYOUT) $(call PNR_RUN,$(ECO_RUN)/7_eco.log) flow/eco.tcl

$(ECO_RUN)/8_fill.key: $(ECO_RUN)/7_eco.def flow/fill.tcl $(SDC_FILES) $(LATE_COMMON) FORCE
	$(call write_key,$(filter-out FORCE,$^))

$(ECO_FINAL)/mdp_parser.def: $(ECO_RUN)/8_fill.key
	$(ECO_LAYOUT) $(call PNR_RUN,$(ECO_RUN)/8_fill.log) flow/fill.tcl

$(ECO_FINAL)/mdp_parser.gds: $(ECO_FINAL)/mdp_parser.def flow/gds.py $(FLOW_KIT)
	$(PINNED) $(KLAYOUT_PYTHON) flow/gds.py $(FLOW_KIT) $< $@.new
	mv -f $@.new $@

# The chains are those of the start database, since an ECO adds no flip-flop
$(ECO_RUN)/scan_chains.txt: $(ECO_FINAL)/mdp_parser.def
	cp $(RUN_DIR)/scan_chains.txt $@

# Sign-off of the ECO: the command with the ECO's configuration, and the
# project's own checks on the ECO layout. The hand-off views are built and
# read back by the flow's own rules, on the ECO's folders.
ECO_CONFIG ?= signoff/mdp_parser_eco.toml
ECO_FROZEN ?= signoff/mdp_parser_eco.frozen.toml
ECO_SIGNOFF_OUT := build/signoff/mdp_parser-eco
ECO_HANDOFF_DIR := $(ECO_DIR)/handoff
ECO_HANDOFF = $(MAKE) FLOW_ROOT=$(ECO_ROOT) SETUP_DIR=$(SETUP_DIR) HANDOFF_DIR=$(ECO_HANDOFF_DIR) \
	SIGNOFF_OUT=$(ECO_SIGNOFF_OUT) -o $(ECO_FINAL)/mdp_parser.def -o $(ECO_FINAL)/mdp_parser.gds

.PHONY: eco-signoff eco-signoff-checks eco-handoff eco-check-floorplan eco-check-xprop eco-check-scan eco-check-withdrawn eco-check-frozen

eco-signoff:
	rm -rf $(ECO_DIR)
	$(MAKE) eco-gds
	$(MAKE) eco-signoff-checks

eco-signoff-checks: $(ECO_RUN)/scan_chains.txt
	status=0; \
	$(MAKE) eco-check-frozen eco-check-patch-bad || status=1; \
	scripts/slvt_share $(ECO_FINAL)/mdp_parser.v || status=1; \
	$(MAKE) eco-check-floorplan eco-check-xprop eco-check-scan || status=1; \
	BUILD=build/eco/tb-long PERIOD_NS=$(CORE_PERIOD_NS) $(ECO_SRC)/tb/run_bench.sh long || status=1; \
	signoff run $(ECO_CONFIG) -j $(TOOL_THREADS) $(SIGNOFF_FLAGS) --out $(ECO_SIGNOFF_OUT) || status=1; \
	$(MAKE) eco-handoff || status=1; \
	$(MAKE) eco-check-withdrawn || status=1; \
	exit $$status

# The committed frozen table must name exactly the cells that the patch removes
eco-check-frozen: $(ECO_RUN)/patch.tcl
	@if cmp -s $(ECO_RUN)/frozen.toml $(ECO_FROZEN); then \
		echo "ok   the frozen table names the cells that the patch removes"; \
	else \
		diff $(ECO_FROZEN) $(ECO_RUN)/frozen.toml | head -20; \
		echo "FAIL $(ECO_FROZEN) differs from the patch's $(ECO_RUN)/frozen.toml"; exit 1; \
	fi

eco-check-floorplan: $(ECO_FINAL)/mdp_parser.def
	@mkdir -p $(ECO_RUN)/reports
	CHECK_DEF=$(ECO_FINAL)/mdp_parser.def CHECK_FLOW_SCRIPT=flow/floorplan.tcl \
		$(OPENROAD) -exit -no_init scripts/check_floorplan.tcl > $(ECO_RUN)/reports/floorplan_check.rpt 2>&1 \
		|| { grep -E '^(ok|FAIL|  )' $(ECO_RUN)/reports/floorplan_check.rpt; exit 1; }
	@grep -E '^(ok|FAIL|floorplan)' $(ECO_RUN)/reports/floorplan_check.rpt

eco-check-xprop: $(ECO_SYNTH_DIR)/mdp_parser.v
	RTL=$(ECO_SRC)/rtl WORK=$(ECO_DIR)/xprop SIMULATE=$(SIMULATE) tests/xprop/run_xprop.sh $(ECO_SYNTH_DIR)/mdp_parser.v

eco-check-scan: $(ECO_RUN)/scan_chains.txt
	SIMULATE=$(SIMULATE) tests/scan/run_scan.sh $(ECO_FINAL)/mdp_parser.v $(ECO_RUN)/scan_chains.txt

eco-handoff: $(ECO_RUN)/scan_chains.txt
	$(ECO_HANDOFF) handoff

eco-check-withdrawn:
	$(KLAYOUT_PYTHON) scripts/check_withdrawn_shape.py $(FLOW_KIT) $(SETUP_DIR)/macros.txt \
		$(ECO_SYNTH_DIR)/mdp_parser.v $(ECO_FINAL)/mdp_parser.v $(ECO_FINAL)/mdp_parser.gds \
		$(ECO_HANDOFF_DIR)/mdp_parser.v $(ECO_HANDOFF_DIR)/mdp_parser.lef $(ECO_HANDOFF_DIR)/mdp_parser.gds \
		$(patsubst $(HANDOFF_DIR)/%,$(ECO_HANDOFF_DIR)/%,$(HANDOFF_LIBS))

# Checks of every landing on the patched copy: the lock, the design file,
# the bench with its new runs, and mutants drawn over the patched RTL
ECO_CI_CHECKS ?= lock,design,bench,mutants

.PHONY: eco-function-checks
eco-function-checks: eco-source
	signoff run $(ECO_CONFIG) --only $(ECO_CI_CHECKS) -j $(TOOL_THREADS) --out build/signoff/eco-function

# The patch check must reject a patch in which two endpoints swap cones
.PHONY: eco-check-patch-bad
eco-check-patch-bad: $(ECO_RUN)/patch.tcl
	@mkdir -p $(ECO_RUN)/bad
	@if ECO_PLANT_FAULT=swap python3 flow/eco_cones.py $(FLOW_KIT) $(SYNTH_DIR)/mdp_parser.v $(ECO_SYNTH_DIR)/mdp_parser.v \
		$(ECO_RUN)/start.txt $(ECO_RUN)/bad/patch.tcl $(ECO_RUN)/bad/patch.rpt $(ECO_RUN)/bad/frozen.toml \
		> $(ECO_RUN)/bad/patch.log 2>&1; then \
		echo "FAIL the patch check passed a patch with two endpoints swapped"; exit 1; \
	else \
		echo "ok   the patch check rejected a planted fault: $$(grep -m1 'patch is wrong' $(ECO_RUN)/bad/patch.log)"; \
		grep -q 'patch is wrong' $(ECO_RUN)/bad/patch.log; \
	fi

# Picture of the ECO's final placement for the README
.PHONY: eco-layout-image
eco-layout-image: $(ECO_FINAL)/mdp_parser.def
	$(PINNED) $(KLAYOUT_PYTHON) flow/placement_image.py $(FLOW_KIT) $< doc/layout.png
