# ---------------------------------------------------------------------------
# floorplan_checks.mk: top floorplan fault case, nested memory pins
# ---------------------------------------------------------------------------
# The top's floorplan check must fail on a copy of the placed top whose
# partition abstract reaches M7 and the notch, whose M6 obstruction over one
# copy is gone, whose pins leave the die and their edge, and one of whose
# south pins stands in a global-route column that an M7 strap touches. Each
# of the six misses must be reported.
.PHONY: check-floorplan-top-fault

TOP_FLOORPLAN_FAULT := build/flow/top_floorplan_fault

check-floorplan-top-fault: build/top/place.odb
	mkdir -p build/flow
	LEVEL=top $(OPENROAD) -no_init -exit tests/cases/top_floorplan_fault.tcl > $(TOP_FLOORPLAN_FAULT).log 2>&1
	! LEVEL=top DB=$(TOP_FLOORPLAN_FAULT).odb $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl > $(TOP_FLOORPLAN_FAULT)_check.log 2>&1
	grep -q "FAIL  partition obstructions stop at M5" $(TOP_FLOORPLAN_FAULT)_check.log
	grep -q "FAIL  no partition obstruction in the notch" $(TOP_FLOORPLAN_FAULT)_check.log
	grep -q "FAIL  top pins inside the die" $(TOP_FLOORPLAN_FAULT)_check.log
	grep -q "FAIL  samples in the west mouth" $(TOP_FLOORPLAN_FAULT)_check.log
	grep -q "FAIL  top blocks M6 over every partition" $(TOP_FLOORPLAN_FAULT)_check.log
	grep -q "FAIL  south pins in global-route columns clear of the M7 straps" $(TOP_FLOORPLAN_FAULT)_check.log

# ---------------------------------------------------------------------------
# Top DRC markers on nested memory pins
# ---------------------------------------------------------------------------
# The top's DRC draws the partitions' memories without their pins, so the
# partition's via pads on those pins read as M4 width and spacing markers.
# The check passes when every marker of a failing rule lies on a pin of a
# memory inside a partition. Its fault case adds one marker in the hub, away
# from every memory.
.PHONY: check-nested-pins check-nested-pins-fault

NESTED_PINS_REPORT  ?= $(OWN_CHECK_TOP_REPORT)
NESTED_PINS_MARKERS ?= build/signoff/cdeq_top/drc/violations.txt
NESTED_PINS_CASE    := tests/cases/nested_pins_hub_marker
NESTED_PINS_INPUTS  := --top-def build/top/final.def --part-def build/part/final.def --lef-dir $(PLATFORM_DIR)/lef
NESTED_PINS_VERDICT := ^nested_pins: FAIL 1 of 2 markers on no M4 pin .* first M4.W.3 120.000 150.000 120.024 150.096

check-nested-pins:
	$(PYTHON) scripts/check_nested_pins.py --report $(NESTED_PINS_REPORT) --markers $(NESTED_PINS_MARKERS) \
	    $(NESTED_PINS_INPUTS)

check-nested-pins-fault: | $(OWN_CHECK_DIR)
	$(call expect_fail,nested_pins,$(PYTHON) scripts/check_nested_pins.py --report $(NESTED_PINS_CASE)/report.json \
	    --markers $(NESTED_PINS_CASE)/violations.txt $(NESTED_PINS_INPUTS),$(NESTED_PINS_VERDICT))
