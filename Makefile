# ---------------------------------------------------------------------------
# Makefile: checks, layout and hand-off views of Colac-CDEQ
# ---------------------------------------------------------------------------
SHELL := /bin/bash

include flow/flow.mk

JOBS        ?= 3
MUTANT_JOBS ?= 5
CHECK_DIR   := build/check

.PHONY: check verify layout model-check lock bench coverage mutants flow-check early own-checks-early

# ---------------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------------
# Everything a landing must pass. A sign-off run passes here only with the
# verdict PARTIAL, which --only and --early give when every check they ran
# passed. The simulation runs of each level and the layout chain are
# independent, so 'make -j 8 check' runs them side by side.
check: verify layout
	@echo "CHECK PASS"

LEVELS := part top

verify: model-check lock $(foreach level,$(LEVELS),bench-$(level) coverage-$(level) mutants-$(level))

bench: $(foreach level,$(LEVELS),bench-$(level))
coverage: $(foreach level,$(LEVELS),coverage-$(level))
mutants: $(foreach level,$(LEVELS),mutants-$(level))

layout: flow-check early own-checks-early

model-check:
	$(PYTHON) model/check_model.py

lock: model-check
	$(SIGNOFF) lock

$(CHECK_DIR):
	mkdir -p $@

# run_only LEVEL, CHECKS, NAME, JOBS
define run_only
	$(SIGNOFF) run signoff/cdeq_$(1).toml --only $(2) --out $(CHECK_DIR)/$(1)_$(3) -j $(4) \
	    > $(CHECK_DIR)/$(1)_$(3).log 2>&1 || true
	cat $(CHECK_DIR)/$(1)_$(3).log
	grep -q "^SIGNOFF PARTIAL" $(CHECK_DIR)/$(1)_$(3).log
endef


bench-%: | $(CHECK_DIR) lock
	$(call run_only,$*,lock$(comma)design$(comma)bench,bench,$(JOBS))

coverage-%: | $(CHECK_DIR) lock
	$(call run_only,$*,coverage,coverage,$(JOBS))

mutants-%: | $(CHECK_DIR) lock
	$(call run_only,$*,mutants,mutants,$(MUTANT_JOBS))

# The partition is placed; the top is judged on its synthesized netlist.
flow-check: build/part/place.odb
	LEVEL=part DB=build/part/place.odb $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl
	$(MAKE) check-floorplan-fault

early: build/part/place.odb build/top/synth.v | $(CHECK_DIR) flow-check
	$(SIGNOFF) run signoff/cdeq_part.toml --early build/part/place.odb --out $(CHECK_DIR)/part_early \
	    -j $(JOBS) > $(CHECK_DIR)/part_early.log 2>&1 || true
	cat $(CHECK_DIR)/part_early.log
	grep -q "^SIGNOFF PARTIAL" $(CHECK_DIR)/part_early.log
	$(SIGNOFF) run signoff/cdeq_top.toml --early build/top/synth.v --out $(CHECK_DIR)/top_early \
	    -j $(JOBS) > $(CHECK_DIR)/top_early.log 2>&1 || true
	cat $(CHECK_DIR)/top_early.log
	grep -q "^SIGNOFF PARTIAL" $(CHECK_DIR)/top_early.log

# The project's own checks that need no routed layout, on the synthesized
# netlists and the placed partition, each with its fault case, and the scan
# flush of the placed partition. The IR sum needs both sign-off reports, so
# only its fault case runs here.
EARLY_OWN_CHECKS := xprop slvt exchange_latency utilization

own-checks-early: build/part/place.odb build/part/synth.v build/top/synth.v | flow-check
	$(MAKE) --no-print-directory OWN_CHECK_PART_DB=build/part/place.odb OWN_CHECK_PART_NETLIST=build/part/synth.v \
	    OWN_CHECK_TOP_NETLIST=build/top/synth.v \
	    $(foreach name,$(EARLY_OWN_CHECKS),own-check-$(name) own-check-$(name)-fault) own-check-ir_sum-fault ir-map-fault view-arcs-fault
	$(MAKE) --no-print-directory PART_DB=build/part/place.odb scan-netlist-part
	$(MAKE) --no-print-directory PART_NETLIST=build/scan/part_layout.v scan-flush-part scan-flush-fault
	$(MAKE) --no-print-directory scan-isolation-fault

comma := ,

# ---------------------------------------------------------------------------
# Sign-off of both levels, own checks and hand-off views
# ---------------------------------------------------------------------------
# 'make signoff' rebuilds both levels from the committed sources and runs the
# sign-off command on each, then the flat timing, the scan flush and the
# project's own checks. A sign-off verdict of OPEN passes here: every miss
# stands in signoff/pending.
# The partition's run goes beside the top's routing, the top's alone.
PART_SIGNOFF_JOBS ?= 4
TOP_SIGNOFF_JOBS  ?= 12
STA          ?= sta
FLAT_DIR     := build/flat
HANDOFF_DIR  := build/handoff

include checks/checks.mk
include tb/scan/scan.mk
include flow/floorplan_checks.mk
include flow/ir_map.mk
include flow/handoff.mk

.PHONY: signoff signoff-part signoff-top flat-timing handoff

# The checks after the sign-off runs read their outputs and the final
# netlists, which only the runs' own prerequisites name, so they start once
# both runs have ended; under make -j they would start at once and fail on
# missing files. Each check runs even where another fails (-k).
SIGNOFF_CHECKS := flat-timing scan-flush scan-isolation own-checks check-top-placement check-top-placement-fault \
         check-floorplan check-floorplan-top-fault ir-map-fault grid-estimate-fault handoff-timing-fault view-arcs-fault \
         check-nested-pins check-nested-pins-fault

signoff: signoff-part signoff-top
	$(MAKE) --no-print-directory -k $(SIGNOFF_CHECKS)
	$(MAKE) --no-print-directory handoff
	$(MAKE) --no-print-directory checksums
	@echo "SIGNOFF TARGETS DONE"

# MD5 of every stage's output at both levels, for comparing runs
.PHONY: checksums
checksums:
	scripts/stage_checksums.sh build > build/checksums.txt.tmp
	mv build/checksums.txt.tmp build/checksums.txt
	cat build/checksums.txt

# RECORD=--record writes each level's figures into runs/signoff.csv, which
# the record check compares with every later run.
RECORD ?=

signoff-part: build/part/final.gds $(PART_VIEWS)
	$(SIGNOFF) run signoff/cdeq_part.toml -j $(PART_SIGNOFF_JOBS) $(RECORD)

signoff-top: build/top/final.gds signoff-part
	$(SIGNOFF) run signoff/cdeq_top.toml -j $(TOP_SIGNOFF_JOBS) $(RECORD)

# Setup at SS and hold at FF across the hierarchy, in both modes, on the
# netlists and parasitics that the sign-off runs wrote. The reports depend on
# the runs' report files, not on the phony sign-off targets: in the checks'
# own make those targets ran the sign-off again, which empties its folder
# (run clean_03 lost the partition's report that ir_sum reads). Without a
# sign-off run the reports have no rule, and flat timing fails.
FLAT_REPORTS := $(foreach mode,func shift,$(foreach corner,SS FF,$(FLAT_DIR)/$(mode)_$(corner).rpt))
SIGNOFF_REPORTS := build/signoff/cdeq_part/report.json build/signoff/cdeq_top/report.json

$(FLAT_DIR)/%.rpt: scripts/flat_timing.tcl $(SIGNOFF_REPORTS)
	mkdir -p $(FLAT_DIR)
	MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) PART_OUT=build/signoff/cdeq_part \
	    TOP_OUT=build/signoff/cdeq_top REPORT=$@.tmp $(STA) -no_init -exit scripts/flat_timing.tcl \
	    > $(FLAT_DIR)/$*.log 2>&1; status=$$?; tail -2 $(FLAT_DIR)/$*.log; mv -f $@.tmp $@ 2>/dev/null; exit $$status

flat-timing: $(FLAT_REPORTS)

# Views for integration, of both levels: GDS, abstract, Liberty by corner,
# netlists with and without scan, extraction by corner (the kit has one set
# of rules, so the three are equal) and constraints by mode, with the timing
# reports and the drop maps of the sign-off runs.
handoff: build/top/final.gds build/part/final.gds $(PART_VIEWS) handoff-timing ir-maps
	mkdir -p $(HANDOFF_DIR)
	LEVEL=top VIEW=lef $(OPENROAD_RUN) flow/handoff.tcl > $(HANDOFF_DIR)/lef.log 2>&1 || (tail -20 $(HANDOFF_DIR)/lef.log; exit 1)
	for corner in SS TT FF; do \
	    LEVEL=top VIEW=lib CORNER=$$corner $(OPENROAD_RUN) flow/handoff.tcl > $(HANDOFF_DIR)/lib_$$corner.log 2>&1 \
	        || { tail -20 $(HANDOFF_DIR)/lib_$$corner.log; exit 1; }; \
	done
	LEVEL=part ABSTRACT_SOURCE=final ABSTRACT_LAYERS="M1 M2 M3 M4 M5 M6" ABSTRACT_OUT=$(HANDOFF_DIR)/cdeq_part.lef \
	    $(OPENROAD_RUN) flow/part_abstract.tcl > $(HANDOFF_DIR)/part_lef.log 2>&1 || (tail -20 $(HANDOFF_DIR)/part_lef.log; exit 1)
	for level in part top; do \
	    signoff_out=$(HANDOFF_PART_OUT); [ $$level = top ] && signoff_out=$(HANDOFF_TOP_OUT); \
	    cp build/$$level/final.gds $(HANDOFF_DIR)/cdeq_$$level.gds; \
	    cp build/$$level/final.v $(HANDOFF_DIR)/cdeq_$$level.v; \
	    cp build/$$level/synth.v $(HANDOFF_DIR)/cdeq_$$level.noscan.v; \
	    for corner in SS TT FF; do \
	        cp $$signoff_out/parasitics/$$corner.spef $(HANDOFF_DIR)/cdeq_$$level.$$corner.spef || exit 1; \
	    done; \
	    cp constraints/cdeq_$$level.*.sdc $(HANDOFF_DIR)/; \
	done
	cp $(filter %.lib,$(PART_VIEWS)) $(foreach corner,SS TT FF,build/part/cdeq_part_$(corner).spread.tsv) $(HANDOFF_DIR)/
	ls -l $(HANDOFF_DIR)

# The sign-off placement check takes each partition's whole box as occupied
# at the top; this check stands in for it, and must fail on a copy with a hub
# cell moved into a partition's L.
.PHONY: check-top-placement check-top-placement-fault
check-top-placement: build/top/final.odb
	DB=build/top/final.odb $(OPENROAD) -no_init -exit scripts/check_top_placement.tcl

check-top-placement-fault: build/top/final.odb
	mkdir -p build/flow
	$(OPENROAD) -no_init -exit tests/cases/top_placement_fault.tcl > build/flow/top_placement_fault.log 2>&1
	! DB=build/flow/top_placement_fault.odb $(OPENROAD) -no_init -exit scripts/check_top_placement.tcl
