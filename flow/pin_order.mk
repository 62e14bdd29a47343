# Pin order and repeated builds

# Pin order along the die edges
# Every outline keeps the signal pins of release 1.5 on the same edges in
# the same order, and only their places along each edge may change. The
# check must also reject a copy of the reference with two adjacent pins of
# the west edge swapped.
PIN_ORDER_REFERENCE := tests/cases/pin_order_release_1.5.txt
PIN_ORDER_BAD = $(RUN_DIR)/pin_order_bad

# The Makefile sets these two after its includes, but a prerequisite list
# is expanded as it is read, so give them the same defaults here.
PLACED_DEF ?= $(RUN_DIR)/4_place.def
HANDOFF_DIR ?= build/handoff

# Compare a layout with the reference and with a swapped copy of it
define pin_order_check
	python3 scripts/pin_order.py compare $(PIN_ORDER_REFERENCE) $(1)
	@mkdir -p $(PIN_ORDER_BAD)
	@sed -E '/^west 10 /{N;s/^(west 10 )(\S+)\n(west 11 )(\S+)$$/\1\4\n\3\2/}' $(PIN_ORDER_REFERENCE) > $(PIN_ORDER_BAD)/swapped.txt
	@if python3 scripts/pin_order.py compare $(PIN_ORDER_BAD)/swapped.txt $(1) > $(PIN_ORDER_BAD)/$(2).log; then \
		echo "FAIL the pin order check passed two swapped pins (see $(PIN_ORDER_BAD)/$(2).log)"; exit 1; \
	fi; \
	line=$$(grep -m1 '^FAIL' $(PIN_ORDER_BAD)/$(2).log); \
	case "$$line" in \
	"FAIL west edge order"*) echo "ok   the pin order check rejected two swapped pins: $$line" ;; \
	*) echo "FAIL the pin order check failed on two swapped pins for another reason: $$line"; exit 1 ;; \
	esac
endef

.PHONY: check-pin-order check-pin-order-lef check-layout-same

check-pin-order: $(PLACED_DEF)
	$(call pin_order_check,$(PLACED_DEF),placed)

check-pin-order-lef: $(HANDOFF_DIR)/mdp_parser.lef
	$(call pin_order_check,$(HANDOFF_DIR)/mdp_parser.lef,abstract)

# Two builds of one layout
# REFERENCE_FLOW_ROOT names the flow root of another build of the same
# commit (for example a clean checkout's build/flow). The DEF files must be
# the same byte for byte, and the GDS files record by record apart from
# the dates in BGNLIB and BGNSTR. The comparison must also reject a copy
# of the reference GDS with one coordinate changed.
REFERENCE_FLOW_ROOT ?=
REFERENCE_FINAL_DIR = $(REFERENCE_FLOW_ROOT)/k$(STARTS_PER_BEAT)/final
LAYOUT_SAME_BAD = $(RUN_DIR)/layout_same_bad

# Flip the low bit of the second point's x in the first BOUNDARY's XY
# record. The match takes the whole header sequence of the element, to
# avoid a hit inside the data of other records.
LAYOUT_SAME_BREAK = import re, shutil, sys; shutil.copyfile(sys.argv[1], sys.argv[2]); file = open(sys.argv[2], 'r+b'); \
	match = re.search(rb'(?s)\x00\x04\x08\x00(?:\x00\x06\x26\x01..)?(?:\x00\x08\x2f\x03....)?\x00\x06\x0d\x02..\x00\x06\x0e\x02..\x00.\x10\x03', file.read(1 << 24)); \
	offset = match.end() + 11; file.seek(offset); byte = file.read(1)[0]; file.seek(offset); file.write(bytes([byte ^ 1])); \
	print(f'changed byte {offset} of {sys.argv[2]}')

check-layout-same: $(FINAL_DIR)/mdp_parser.def $(FINAL_DIR)/mdp_parser.gds
	@test -n "$(REFERENCE_FLOW_ROOT)" || { echo "FAIL REFERENCE_FLOW_ROOT names no other build's flow root"; exit 1; }
	python3 scripts/compare_layouts.py $(FINAL_DIR)/mdp_parser.def $(REFERENCE_FINAL_DIR)/mdp_parser.def \
		$(FINAL_DIR)/mdp_parser.gds $(REFERENCE_FINAL_DIR)/mdp_parser.gds
	@mkdir -p $(LAYOUT_SAME_BAD)
	@python3 -c "$(LAYOUT_SAME_BREAK)" $(REFERENCE_FINAL_DIR)/mdp_parser.gds $(LAYOUT_SAME_BAD)/mdp_parser.gds
	@python3 scripts/compare_layouts.py $(REFERENCE_FINAL_DIR)/mdp_parser.def $(REFERENCE_FINAL_DIR)/mdp_parser.def \
		$(REFERENCE_FINAL_DIR)/mdp_parser.gds $(LAYOUT_SAME_BAD)/mdp_parser.gds > $(LAYOUT_SAME_BAD)/compare.log; \
	status=$$?; rm -f $(LAYOUT_SAME_BAD)/mdp_parser.gds; \
	if [ $$status -eq 0 ]; then \
		echo "FAIL the layout comparison passed a GDS with one coordinate changed (see $(LAYOUT_SAME_BAD)/compare.log)"; exit 1; \
	fi; \
	line=$$(grep -m1 '^FAIL' $(LAYOUT_SAME_BAD)/compare.log); \
	case "$$line" in \
	"FAIL GDS record "*"XY (0x10)"*) echo "ok   the layout comparison rejected one changed byte: $$line" ;; \
	*) echo "FAIL the layout comparison failed on one changed byte for another reason: $$line"; exit 1 ;; \
	esac

# Two builds of one metal-only change
# REFERENCE_METAL_ECO_DIR names the change's folder in another build (for
# example build/metal_eco of the checkout whose run wrote its rows). Its
# final DEF and GDS must equal this build's as for check-layout-same. The
# rule names no prerequisite, so that it never starts the change again.
REFERENCE_METAL_ECO_DIR ?=

.PHONY: check-metal-eco-same
check-metal-eco-same:
	@test -n "$(REFERENCE_METAL_ECO_DIR)" || { echo "FAIL REFERENCE_METAL_ECO_DIR names no other build's change folder"; exit 1; }
	python3 scripts/compare_layouts.py $(METAL_ECO_FINAL)/mdp_parser.def $(REFERENCE_METAL_ECO_DIR)/layout/final/mdp_parser.def \
		$(METAL_ECO_FINAL)/mdp_parser.gds $(REFERENCE_METAL_ECO_DIR)/layout/final/mdp_parser.gds
