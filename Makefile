# ---------------------------------------------------------------------------
# Makefile: checks, layout and hand-off views of Colac-CDEQ
# ---------------------------------------------------------------------------
SHELL := /bin/bash

include flow/flow.mk

JOBS        ?= 4
MUTANT_JOBS ?= 8
CHECK_DIR   := build/check

.PHONY: check verify layout model-check lock bench coverage mutants flow-check early

# ---------------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------------
# Everything a landing must pass. A sign-off run passes here only with the
# verdict PARTIAL, which --only and --early give when every check they ran
# passed. The simulation chain and the layout chain are independent, so
# 'make -j 2 check' runs them side by side.
check: verify layout
	@echo "CHECK PASS"

verify: model-check lock bench coverage mutants

layout: flow-check early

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

bench: | $(CHECK_DIR) lock
	$(call run_only,part,lock$(comma)design$(comma)bench,bench,$(JOBS))
	$(call run_only,top,lock$(comma)design$(comma)bench,bench,$(JOBS))

coverage: | $(CHECK_DIR) bench
	$(call run_only,part,coverage,coverage,$(JOBS))
	$(call run_only,top,coverage,coverage,$(JOBS))

mutants: | $(CHECK_DIR) coverage
	$(call run_only,part,mutants,mutants,$(MUTANT_JOBS))
	$(call run_only,top,mutants,mutants,$(MUTANT_JOBS))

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

comma := ,
