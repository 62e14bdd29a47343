# Figures and pictures for the run records

RECORDS_DIR ?= $(RUN_DIR)/records
RECORDS_SIGNOFF ?= build/signoff/mdp_parser_1200
RECORDS_SESSIONS := func_SS shift_SS func_FF shift_FF

# These rules read the run and the sign-off folder as they stand and never
# rebuild a flow stage, so they name no flow output as a prerequisite.
.PHONY: records worst_paths cell_classes placement_image congestion_image edge_metal

records: worst_paths cell_classes placement_image congestion_image edge_metal

# Ten worst paths per check, from timing sessions on the sign-off's own inputs
worst_paths:
	@mkdir -p $(RECORDS_DIR)/paths
	for session in $(RECORDS_SESSIONS); do \
		PATH_SIGNOFF_DIR=$(RECORDS_SIGNOFF) PATH_MODE=$${session%_*} PATH_CORNER=$${session#*_} \
		PATH_OUT_DIR=$(RECORDS_DIR)/paths $(PINNED) $(OPENROAD) -threads $(TOOL_THREADS) \
			-no_splash -no_init -exit flow/path_report.tcl > $(RECORDS_DIR)/paths/$$session.log 2>&1 \
			|| { tail -20 $(RECORDS_DIR)/paths/$$session.log; exit 1; }; \
	done
	python3 scripts/worst_paths.py $(RECORDS_SIGNOFF) $(RECORDS_DIR)/paths > $(RECORDS_DIR)/worst_paths.rst
	@cat $(RECORDS_DIR)/worst_paths.rst

# Placed cells by class, against the synthesized netlist
cell_classes:
	@mkdir -p $(RECORDS_DIR)
	CLASS_DB=$(RUN_DIR)/8_fill.odb CLASS_NETLIST=$(SYNTH_DIR)/mdp_parser.v \
		$(PINNED) $(call PNR_RUN,$(RECORDS_DIR)/cell_classes.log) flow/cell_classes.tcl

# Placement shaded by unit
placement_image:
	@mkdir -p $(RECORDS_DIR)
	$(PINNED) $(KLAYOUT_PYTHON) flow/placement_image.py $(FLOW_KIT) $(FINAL_DIR)/mdp_parser.def \
		$(RECORDS_DIR)/placement.png > $(RECORDS_DIR)/placement.txt
	@cat $(RECORDS_DIR)/placement.txt

# Global route congestion as the router saved it with the stage
congestion_image:
	@mkdir -p $(RECORDS_DIR)
	CONGESTION_DB=$(RUN_DIR)/6_grt.odb CONGESTION_OUT=$(RECORDS_DIR)/congestion_grid.txt \
		$(PINNED) $(call PNR_RUN,$(RECORDS_DIR)/congestion_dump.log) flow/congestion_dump.tcl
	$(PINNED) $(KLAYOUT_PYTHON) flow/congestion_image.py $(RECORDS_DIR)/congestion_grid.txt \
		$(RECORDS_DIR)/congestion.png > $(RECORDS_DIR)/congestion.txt
	@cat $(RECORDS_DIR)/congestion.txt

# Nearest metal to each die edge, by layer, for the abutment notes
edge_metal:
	@mkdir -p $(RECORDS_DIR)
	EDGE_DB=$(RUN_DIR)/8_fill.odb $(PINNED) $(call PNR_RUN,$(RECORDS_DIR)/edge_metal.log) flow/edge_metal.tcl
	grep '^edge:' $(RECORDS_DIR)/edge_metal.log > $(RECORDS_DIR)/edge_metal.txt
	@cat $(RECORDS_DIR)/edge_metal.txt
