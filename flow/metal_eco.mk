# Metal-only ECO on the final layout
# The touched nets are routed in a scratch session with every other net
# held as special wiring, because the router otherwise moves neighbouring
# wires and clock trunks to make room. Where it cannot close, the held
# signal nets near the violations are released and routed again too.

METAL_ECO_FINAL := $(METAL_ECO_RUN)/final
METAL_ECO_SESSION = FLOW_RUN=$(METAL_ECO_RUN) METAL_ECO_START=$(METAL_ECO_START) METAL_ECO_PATCH=$(METAL_ECO_PATCH) $(PINNED)
METAL_ECO_REFUSED ?= tests/cases/metal_eco_refused.tcl

.PHONY: metal-eco metal-eco-patch metal-eco-route metal-eco-splice metal-eco-views metal-eco-gds metal-eco-check-refused

metal-eco: metal-eco-views metal-eco-gds
metal-eco-patch: $(METAL_ECO_RUN)/patched.def
metal-eco-route: $(METAL_ECO_RUN)/scratch.def
metal-eco-splice: $(METAL_ECO_FINAL)/mdp_parser.def
metal-eco-views: $(METAL_ECO_FINAL)/mdp_parser.spef
metal-eco-gds: $(METAL_ECO_FINAL)/mdp_parser.gds

# Apply the patch and remove the wiring of the touched nets
$(METAL_ECO_RUN)/patch.key: $(METAL_ECO_START) $(METAL_ECO_PATCH) flow/metal_eco_patch.tcl $(LAYOUT_COMMON) FORCE
	$(if $(METAL_ECO_PATCH),,$(error METAL_ECO_PATCH must name the patch file))
	$(call write_key,$(filter-out FORCE,$^))

$(METAL_ECO_RUN)/patched.def $(METAL_ECO_RUN)/touched_nets.txt &: $(METAL_ECO_RUN)/patch.key
	$(METAL_ECO_SESSION) $(call PNR_RUN,$(METAL_ECO_RUN)/patch.log) flow/metal_eco_patch.tcl

# Route the touched nets with every other net held
$(METAL_ECO_RUN)/route.key: $(METAL_ECO_RUN)/patched.def $(METAL_ECO_RUN)/touched_nets.txt flow/metal_eco_route.tcl flow/route.tcl flow/global_route.tcl $(LAYOUT_COMMON) FORCE
	$(call write_key,$(filter-out FORCE,$^))

$(METAL_ECO_RUN)/held.def $(METAL_ECO_RUN)/scratch.def $(METAL_ECO_RUN)/released_nets.txt &: $(METAL_ECO_RUN)/route.key
	$(METAL_ECO_SESSION) $(call PNR_RUN,$(METAL_ECO_RUN)/route.log) flow/metal_eco_route.tcl

# Splice their wiring into the patched DEF and compare it with the start
$(METAL_ECO_RUN)/splice.key: $(METAL_ECO_START) $(METAL_ECO_RUN)/patched.def $(METAL_ECO_RUN)/held.def $(METAL_ECO_RUN)/scratch.def \
		$(METAL_ECO_RUN)/touched_nets.txt $(METAL_ECO_RUN)/released_nets.txt flow/metal_eco_splice.py $(FLOW_KIT) FORCE
	$(call write_key,$(filter-out FORCE,$^))

$(METAL_ECO_FINAL)/mdp_parser.def: $(METAL_ECO_RUN)/splice.key
	@mkdir -p $(@D)
	$(PINNED) python3 flow/metal_eco_splice.py $(FLOW_KIT) $(METAL_ECO_START) $(METAL_ECO_RUN)/patched.def \
		$(METAL_ECO_RUN)/held.def $(METAL_ECO_RUN)/scratch.def $(METAL_ECO_RUN)/touched_nets.txt $(METAL_ECO_RUN)/released_nets.txt $@.new \
		> $(METAL_ECO_RUN)/splice.log 2>&1 || { cat $(METAL_ECO_RUN)/splice.log; exit 1; }
	@cat $(METAL_ECO_RUN)/splice.log
	mv -f $@.new $@

# Netlist, router check and parasitics of the final layout
$(METAL_ECO_RUN)/views.key: $(METAL_ECO_FINAL)/mdp_parser.def flow/metal_eco_views.tcl $(SDC_FILES) $(LAYOUT_COMMON) FORCE
	$(call write_key,$(filter-out FORCE,$^))

$(METAL_ECO_FINAL)/mdp_parser.v $(METAL_ECO_FINAL)/mdp_parser.spef &: $(METAL_ECO_RUN)/views.key
	$(METAL_ECO_SESSION) $(call PNR_RUN,$(METAL_ECO_RUN)/views.log) flow/metal_eco_views.tcl

# GDS from the final DEF and the kit's cell layouts
$(METAL_ECO_RUN)/gds.key: $(METAL_ECO_FINAL)/mdp_parser.def flow/gds.py $(FLOW_KIT) FORCE
	$(call write_key,$(filter-out FORCE,$^))

$(METAL_ECO_FINAL)/mdp_parser.gds: $(METAL_ECO_RUN)/gds.key
	$(PINNED) $(KLAYOUT_PYTHON) flow/gds.py $(FLOW_KIT) $(METAL_ECO_FINAL)/mdp_parser.def $@.new
	mv -f $@.new $@

# The patch step must refuse a patch that names a cell missing from the layout
metal-eco-check-refused: $(METAL_ECO_START)
	@mkdir -p $(METAL_ECO_RUN)/refused
	@if FLOW_RUN=$(METAL_ECO_RUN)/refused METAL_ECO_START=$(METAL_ECO_START) METAL_ECO_PATCH=$(METAL_ECO_REFUSED) $(PINNED) \
		$(call PNR_RUN,$(METAL_ECO_RUN)/refused/patch.log) flow/metal_eco_patch.tcl > /dev/null 2>&1; then \
		echo "FAIL the patch step took $(METAL_ECO_REFUSED)"; exit 1; \
	elif line=$$(grep -m1 'metal eco: refused' $(METAL_ECO_RUN)/refused/patch.log); then \
		echo "ok   the patch step refused $(METAL_ECO_REFUSED): $${line#*refused, }"; \
	else \
		echo "FAIL the patch step stopped on $(METAL_ECO_REFUSED) without refusing it"; exit 1; \
	fi
