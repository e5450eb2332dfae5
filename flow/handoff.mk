# ---------------------------------------------------------------------------
# handoff.mk: hand-off timing reports of both levels and flat
# ---------------------------------------------------------------------------
# Each level alone and both levels flat, from the sign-off runs' netlists and
# extractions: setup at SS, hold at SS, TT and FF, in both modes, with the
# paths through the partitions' outputs as a group of their own at the top
# and flat, and the clocks' insertion delay (insertion.txt). The top alone
# reads the partition's late view for setup and its early view for hold. One sta
# session for each report, one corner loaded at a time, as sign-off times.
STA                ?= sta
HANDOFF_THREADS    ?= 4
HANDOFF_PATHS      ?= 10
HANDOFF_PART_OUT   ?= build/signoff/cdeq_part
HANDOFF_TOP_OUT    ?= build/signoff/cdeq_top
HANDOFF_PART_VIEWS ?= build/part
HANDOFF_TIMING     := build/handoff/timing

HANDOFF_SESSIONS := $(foreach scope,part top flat,$(foreach mode,func shift,$(foreach corner,SS TT FF,$(scope)/$(mode)_$(corner))))
HANDOFF_REPORTS  := $(foreach session,$(HANDOFF_SESSIONS),$(HANDOFF_TIMING)/$(session).rpt)

# The sign-off runs' files that exist are prerequisites, so a new sign-off
# run redoes the reports. A missing one is left to the script, which fails on
# it. The partition's views are left out: the flow has a rule for them, which
# must not run from here, and a new view comes with a new sign-off run.
HANDOFF_INPUTS := $(wildcard $(HANDOFF_PART_OUT)/layout/final.v $(HANDOFF_PART_OUT)/parasitics/*.spef \
                             $(HANDOFF_TOP_OUT)/layout/final.v $(HANDOFF_TOP_OUT)/parasitics/*.spef \
                             constraints/*.sdc)

.PHONY: handoff-timing handoff-timing-fault

handoff-timing: $(HANDOFF_TIMING)/summary.txt
	cat $<

# handoff_session SCOPE, MODE, CORNER, OUTPUT FOLDER, PART_OUT, TOP_OUT, CONSTRAINTS
handoff_session = SCOPE=$(1) MODE=$(2) CORNER=$(3) PART_OUT=$(5) TOP_OUT=$(6) PART_VIEWS=$(HANDOFF_PART_VIEWS) \
    CONSTRAINTS=$(7) OUT_DIR=$(4) PATH_COUNT=$(HANDOFF_PATHS) \
    $(STA) -threads $(HANDOFF_THREADS) -no_init -exit scripts/handoff_timing.tcl > $(4)/$(1)/$(2)_$(3).log 2>&1

handoff_mode   = $(word 1,$(subst _, ,$(notdir $(1))))
handoff_corner = $(word 2,$(subst _, ,$(notdir $(1))))

$(HANDOFF_TIMING)/%.rpt: scripts/handoff_timing.tcl flow/libraries.tcl $(HANDOFF_INPUTS)
	mkdir -p $(@D)
	@start=$$(date +%s); \
	$(call handoff_session,$(*D),$(call handoff_mode,$*),$(call handoff_corner,$*),$(HANDOFF_TIMING),$(HANDOFF_PART_OUT),$(HANDOFF_TOP_OUT),constraints) \
	    || { rm -f $@; tail -3 $(HANDOFF_TIMING)/$*.log; exit 1; }; \
	grep '^handoff_timing:' $(HANDOFF_TIMING)/$*.log; \
	echo "handoff_timing: $* took $$(( $$(date +%s) - start )) s"

# One table of WNS and TNS by scope, mode, corner, check and group
$(HANDOFF_TIMING)/summary.txt: $(HANDOFF_REPORTS)
	{ printf 'scope\tmode\tcorner\tcheck\tgroup\tWNS_ps\tTNS_ps\tfailing_endpoints\n'; \
	  cat $(HANDOFF_REPORTS:.rpt=.tsv); } > $(HANDOFF_TIMING)/summary.tsv
	column -t -s "$$(printf '\t')" $(HANDOFF_TIMING)/summary.tsv > $@
	{ printf 'scope\tmode\tcorner\tclock\tclock_pins\tearliest_ps\tlatest_ps\n'; \
	  cat $(HANDOFF_REPORTS:.rpt=.insertion.tsv); } > $(HANDOFF_TIMING)/insertion.tsv
	column -t -s "$$(printf '\t')" $(HANDOFF_TIMING)/insertion.tsv > $(HANDOFF_TIMING)/insertion.txt

# Fault cases: a missing netlist, a missing extraction, a constraint that
# matches nothing and one that does not parse must each stop the session.
HANDOFF_FAULT := $(HANDOFF_TIMING)/fault

handoff-timing-fault:
	rm -rf $(HANDOFF_FAULT)
	mkdir -p $(HANDOFF_FAULT)/no_netlist/part $(HANDOFF_FAULT)/no_spef/flat $(HANDOFF_FAULT)/no_spef/layout \
	    $(HANDOFF_FAULT)/unmatched/part $(HANDOFF_FAULT)/unparsed/part
	! $(call handoff_session,part,func,TT,$(HANDOFF_FAULT)/no_netlist,$(HANDOFF_FAULT)/no_netlist,$(HANDOFF_TOP_OUT),constraints)
	grep 'FAIL, no $(HANDOFF_FAULT)/no_netlist/layout/final.v' $(HANDOFF_FAULT)/no_netlist/part/func_TT.log
	ln -sf $(abspath $(HANDOFF_PART_OUT))/layout/final.v $(HANDOFF_FAULT)/no_spef/layout/final.v
	! $(call handoff_session,flat,func,TT,$(HANDOFF_FAULT)/no_spef,$(HANDOFF_FAULT)/no_spef,$(HANDOFF_TOP_OUT),constraints)
	grep 'FAIL, no $(HANDOFF_FAULT)/no_spef/parasitics/TT.spef' $(HANDOFF_FAULT)/no_spef/flat/func_TT.log
	cp constraints/cdeq_part.*.sdc $(HANDOFF_FAULT)/unmatched/
	echo 'set_load 10 [get_ports no_such_port]' >> $(HANDOFF_FAULT)/unmatched/cdeq_part.ports.sdc
	! $(call handoff_session,part,func,TT,$(HANDOFF_FAULT)/unmatched,$(HANDOFF_PART_OUT),$(HANDOFF_TOP_OUT),$(HANDOFF_FAULT)/unmatched)
	grep 'FAIL, constraints not read: .*no_such_port' $(HANDOFF_FAULT)/unmatched/part/func_TT.log
	cp constraints/cdeq_part.*.sdc $(HANDOFF_FAULT)/unparsed/
	echo 'set_clock_uncertainty -setup [get_clocks clk]' >> $(HANDOFF_FAULT)/unparsed/cdeq_part.func.sdc
	! $(call handoff_session,part,func,TT,$(HANDOFF_FAULT)/unparsed,$(HANDOFF_PART_OUT),$(HANDOFF_TOP_OUT),$(HANDOFF_FAULT)/unparsed)
	grep 'FAIL, constraints not read' $(HANDOFF_FAULT)/unparsed/part/func_TT.log
	@echo "handoff-timing-fault: the script stopped on each bad input, as it must"
