# Functional ECO of release 1.2 on the routed release 1.1 layout

ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SOURCES := $(RTL_FILES) $(sort $(wildcard model/* tb/*.sv tb/*.sh tb/cells/*)) doc/interface.rst

.PHONY: eco-source

eco-source: $(ECO_SRC)/patched

# Copy the release 1.1 sources and apply the patches of the change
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

# Synthesis of the patched RTL, with the release 1.1 script and settings
ECO_SYNTH_DIR := $(ECO_DIR)/synth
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
