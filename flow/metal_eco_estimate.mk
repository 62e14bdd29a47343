# Metal-only ECO timing estimate

# The base's sessions lie beside the start DEF, so that every change on
# one base reuses them.
METAL_ECO_ESTIMATE := $(METAL_ECO_RUN)/estimate
METAL_ECO_BASE_ESTIMATE ?= $(METAL_ECO_START:.def=)_estimate
# Clear this for a hand-written patch, which has no patch report
METAL_ECO_PATCH_REPORT ?= $(METAL_ECO_RUN)/patch.rpt
ESTIMATE_PAIRS := func_SS func_FF shift_SS shift_FF
ESTIMATE_TIMING := flow/metal_eco_estimate.tcl $(SDC_FILES) $(HANDOFF_TIMER_HOOK) $(FLOW_KIT)
ESTIMATE_EXTRACT = ESTIMATE_STEP=extract $(PINNED) $(OPENROAD) -no_splash -no_init -threads $(TOOL_THREADS) -exit flow/metal_eco_estimate.tcl
ESTIMATE_TIME = ESTIMATE_STEP=time ESTIMATE_MODE=$(call mode_of,$*) ESTIMATE_CORNER=$(call corner_of,$*) ESTIMATE_OUT=$@ $(PINNED)

.PHONY: metal-eco-estimate metal-eco-estimate-base
.SECONDARY: $(foreach folder,$(METAL_ECO_ESTIMATE) $(METAL_ECO_BASE_ESTIMATE),\
	$(foreach pair,$(ESTIMATE_PAIRS),$(folder)/$(pair).tsv $(folder)/time_$(pair).key))

metal-eco-estimate-base: $(foreach pair,$(ESTIMATE_PAIRS),$(METAL_ECO_BASE_ESTIMATE)/$(pair).tsv)

# The report exits with 1 when the change misses, so that a run stops
# before the sign-off, and with 2 on a missing or unread session report.
metal-eco-estimate: metal-eco-estimate-base $(foreach pair,$(ESTIMATE_PAIRS),$(METAL_ECO_ESTIMATE)/$(pair).tsv)
	@python3 flow/metal_eco_estimate.py $(METAL_ECO_BASE_ESTIMATE) $(METAL_ECO_ESTIMATE) $(METAL_ECO_RUN)/touched_nets.txt \
		"$(METAL_ECO_PATCH_REPORT)" > $(METAL_ECO_ESTIMATE)/estimate.rpt; \
	status=$$?; cat $(METAL_ECO_ESTIMATE)/estimate.rpt; exit $$status

# Extract the base
# The sign-off extracts in OpenROAD, so this step does too.
$(METAL_ECO_BASE_ESTIMATE)/extract.key: $(METAL_ECO_START) flow/metal_eco_estimate.tcl $(FLOW_KIT) FORCE
	$(call write_key,$(filter-out FORCE,$^))

$(METAL_ECO_BASE_ESTIMATE)/mdp_parser.spef: $(METAL_ECO_BASE_ESTIMATE)/extract.key
	@echo "estimate: extracting the base $(METAL_ECO_START)"
	@ESTIMATE_DEF=$(METAL_ECO_START) ESTIMATE_SPEF=$@ $(ESTIMATE_EXTRACT) > $(@D)/extract.log 2>&1 \
		|| { tail -20 $(@D)/extract.log; exit 1; }
	@grep '^estimate:' $(@D)/extract.log

# Time the base
$(METAL_ECO_BASE_ESTIMATE)/time_%.key: $(METAL_ECO_START) $(METAL_ECO_BASE_ESTIMATE)/mdp_parser.spef $(ESTIMATE_TIMING) FORCE
	$(call write_key,$(filter-out FORCE,$^))

$(METAL_ECO_BASE_ESTIMATE)/%.tsv: $(METAL_ECO_BASE_ESTIMATE)/time_%.key
	@echo "estimate: timing the base in $(call mode_of,$*) mode at $(call corner_of,$*)"
	@ESTIMATE_DEF=$(METAL_ECO_START) ESTIMATE_SPEF=$(@D)/mdp_parser.spef $(ESTIMATE_TIME) \
		$(call PNR_RUN,$(@D)/time_$*.log) flow/metal_eco_estimate.tcl > /dev/null 2>&1 \
		|| { tail -20 $(@D)/time_$*.log; exit 1; }
	@grep '^estimate:' $(@D)/time_$*.log

# Extract the changed layout
$(METAL_ECO_ESTIMATE)/extract.key: $(METAL_ECO_FINAL)/mdp_parser.def flow/metal_eco_estimate.tcl $(FLOW_KIT) FORCE
	$(call write_key,$(filter-out FORCE,$^))

$(METAL_ECO_ESTIMATE)/mdp_parser.spef: $(METAL_ECO_ESTIMATE)/extract.key
	@echo "estimate: extracting the changed layout $(METAL_ECO_FINAL)/mdp_parser.def"
	@ESTIMATE_DEF=$(METAL_ECO_FINAL)/mdp_parser.def ESTIMATE_SPEF=$@ $(ESTIMATE_EXTRACT) > $(@D)/extract.log 2>&1 \
		|| { tail -20 $(@D)/extract.log; exit 1; }
	@grep '^estimate:' $(@D)/extract.log

# Time the changed layout and find the endpoints behind its touched nets
$(METAL_ECO_ESTIMATE)/time_%.key: $(METAL_ECO_FINAL)/mdp_parser.def $(METAL_ECO_ESTIMATE)/mdp_parser.spef \
		$(METAL_ECO_RUN)/touched_nets.txt $(ESTIMATE_TIMING) FORCE
	$(call write_key,$(filter-out FORCE,$^))

$(METAL_ECO_ESTIMATE)/%.tsv: $(METAL_ECO_ESTIMATE)/time_%.key
	@echo "estimate: timing the changed layout in $(call mode_of,$*) mode at $(call corner_of,$*)"
	@ESTIMATE_DEF=$(METAL_ECO_FINAL)/mdp_parser.def ESTIMATE_SPEF=$(@D)/mdp_parser.spef \
		ESTIMATE_TOUCHED=$(METAL_ECO_RUN)/touched_nets.txt $(ESTIMATE_TIME) \
		$(call PNR_RUN,$(@D)/time_$*.log) flow/metal_eco_estimate.tcl > /dev/null 2>&1 \
		|| { tail -20 $(@D)/time_$*.log; exit 1; }
	@grep '^estimate:' $(@D)/time_$*.log

# The report must reject a missing session, an unread line and a session
# that ended early, each in a copy of the changed layout's reports.
ESTIMATE_BAD := $(METAL_ECO_ESTIMATE)/bad

define estimate_expect_failure
	@if python3 flow/metal_eco_estimate.py $(METAL_ECO_BASE_ESTIMATE) $(ESTIMATE_BAD)/$(1) $(METAL_ECO_RUN)/touched_nets.txt \
		"$(METAL_ECO_PATCH_REPORT)" > $(ESTIMATE_BAD)/$(1).log 2>&1; then \
		echo "FAIL the estimate took the $(1) reports"; exit 1; \
	elif line=$$(grep -m1 '^estimate: FAIL.*$(2)' $(ESTIMATE_BAD)/$(1).log); then \
		echo "ok   the estimate rejected the $(1) reports: $${line#estimate: FAIL }"; \
	else \
		tail -3 $(ESTIMATE_BAD)/$(1).log; echo "FAIL the estimate stopped on the $(1) reports without naming the fault"; exit 1; \
	fi
endef

.PHONY: metal-eco-estimate-check-bad
metal-eco-estimate-check-bad: $(foreach pair,$(ESTIMATE_PAIRS),$(METAL_ECO_ESTIMATE)/$(pair).tsv)
	@rm -rf $(ESTIMATE_BAD)
	@for set in missing unread truncated; do mkdir -p $(ESTIMATE_BAD)/$$set; cp $^ $(ESTIMATE_BAD)/$$set/; done
	@rm $(ESTIMATE_BAD)/missing/shift_FF.tsv
	@sed -i '3i endpoint\tsetup\tu_store.g_bank[0].u_bank.in_word[106]$$_SDFF_PP0_/D\t-255.3' $(ESTIMATE_BAD)/unread/func_SS.tsv
	@sed -i '/^done\t/d' $(ESTIMATE_BAD)/truncated/func_FF.tsv
	$(call estimate_expect_failure,missing,missing session report)
	$(call estimate_expect_failure,unread,unread line)
	$(call estimate_expect_failure,truncated,ends before the session did)
