# ---------------------------------------------------------------------------
# flow.mk: synthesis and layout of the partition and the top
# ---------------------------------------------------------------------------
FLOW_HOME ?= /opt/orfs/flow
THREADS   ?= 4
# Routing and the ECO stages take most of a run; each gets a fixed count of
# threads, so that its results repeat. The critical path of make signoff is
# the partition's routing, then the top's routing, ECO and sign-off, so
# those get most of the 15 cores; the partition's ECO and sign-off run beside
# the top's routing and need only end before the top's sign-off does (run
# clean_01: 24 threads on 15 cores while the top routed).
PART_ROUTE_THREADS ?= 14
TOP_ROUTE_THREADS  ?= 11
PART_ECO_THREADS   ?= 4
TOP_ECO_THREADS    ?= 12
WIDTH     ?=
YOSYS     ?= yosys
OPENROAD  ?= openroad
PYTHON    ?= python3
SIGNOFF   ?= signoff
KLAYOUT   ?= klayout

KIT_LIBRARY  := $(FLOW_HOME)/platforms/asap7/lib/NLDM
FLOW_LIBRARY := build/flow/lib
LIBRARY_DONE := $(FLOW_LIBRARY)/.done
ABC_DELAY_PS := $(shell sed -n 's/^set abc_delay_ps *//p' flow/settings.tcl)

PART_RTL := rtl/cdeq_pkg.sv $(wildcard rtl/common/*.sv rtl/part/*.sv)
TOP_RTL  := $(PART_RTL) $(wildcard rtl/top/*.sv)

# ---------------------------------------------------------------------------
# Content stamps
# ---------------------------------------------------------------------------
# A stage depends on its sources through stamps that are rewritten only when
# a source's content changes, so that a checkout or a touch redoes nothing.
# A stamp made for the first time is dated at the epoch: it records the
# content that the build already holds.
STAMP_DIR := build/stamps
src = $(addprefix $(STAMP_DIR)/,$(addsuffix .sum,$(1)))

$(STAMP_DIR)/%.sum: % FORCE
	@mkdir -p $(dir $@)
	@sum=$$(sha1sum $< | cut -d' ' -f1); \
	if [ ! -f $@ ]; then echo $$sum > $@; touch -d @0 $@; \
	elif [ "$$(cat $@)" != "$$sum" ]; then echo $$sum > $@; fi

.PHONY: FORCE
FORCE:

# The partition's stages read flow/settings.tcl without its top_ and bump_
# lines and its comments: those lines change no partition stage.
PART_SETTINGS := $(STAMP_DIR)/part_settings.sum

$(PART_SETTINGS): flow/settings.tcl FORCE
	@mkdir -p $(dir $@)
	@sum=$$(grep -v -E '^[[:space:]]*(#|$$|set (top_|bump_))' $< | sha1sum | cut -d' ' -f1); \
	if [ ! -f $@ ]; then echo $$sum > $@; touch -d @0 $@; \
	elif [ "$$(cat $@)" != "$$sum" ]; then echo $$sum > $@; fi

OPENROAD_RUN = THREADS=$(THREADS) $(OPENROAD) -threads $(THREADS) -no_init -exit
openroad_threads = THREADS=$(1) $(OPENROAD) -threads $(1) -no_init -exit

.PHONY: view-arcs-fault part-synth part-floorplan part-pdn part-place part-early widths \
        top-synth top-floorplan top-pdn top-place top-early check-floorplan check-floorplan-fault \
        part-picture top-picture part-views part-cts part-route \
        part-eco part-final part-gds top-cts top-route top-eco top-final top-gds

# ---------------------------------------------------------------------------
# Plain-text Liberty for ABC
# ---------------------------------------------------------------------------
$(LIBRARY_DONE):
	mkdir -p $(FLOW_LIBRARY)
	for lib in $(KIT_LIBRARY)/asap7sc7p5t_*_[LRS]*VT_[STF][STF]_nldm_2*.lib*; do \
	    name=$$(basename $$lib .gz); \
	    case $$lib in *.gz) gunzip -c $$lib > $(FLOW_LIBRARY)/$$name ;; *) cp $$lib $(FLOW_LIBRARY)/$$name ;; esac; \
	done
	touch $@

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------
# synthesize LEVEL, DIRECTORY, WIDTH: the package is copied, with the width
# set when one is given, and the committed one otherwise
define synthesize
	mkdir -p $(2)
	$(if $(3),sed -E 's/(localparam int TRANSFORM_WIDTH *= *)[0-9]+/\1$(3)/',cat) rtl/cdeq_pkg.sv > $(2)/cdeq_pkg.sv
	LEVEL=$(1) OUT_DIR=$(2) PACKAGE=$(2)/cdeq_pkg.sv ABC_DELAY_PS=$(ABC_DELAY_PS) \
	    $(YOSYS) -c flow/synth.tcl > $(2)/synth.log 2>&1 || (tail -20 $(2)/synth.log; exit 1)
	$(PYTHON) scripts/cell_count.py $(2)/synth.v | tee $(2)/cells.txt
endef

build/part/synth.v: $(LIBRARY_DONE) $(call src,$(PART_RTL) flow/synth.tcl flow/libraries.tcl) $(PART_SETTINGS)
	$(call synthesize,part,build/part,$(WIDTH))

build/part/w%/synth.v: $(LIBRARY_DONE) $(call src,$(PART_RTL) flow/synth.tcl flow/libraries.tcl) $(PART_SETTINGS)
	$(call synthesize,part,build/part/w$*,$*)

build/top/synth.v: $(LIBRARY_DONE) $(call src,$(TOP_RTL) flow/synth.tcl flow/libraries.tcl) $(PART_SETTINGS)
	$(call synthesize,top,build/top,$(WIDTH))

build/top/w%/synth.v: $(LIBRARY_DONE) $(call src,$(TOP_RTL) flow/synth.tcl flow/libraries.tcl) $(PART_SETTINGS)
	$(call synthesize,top,build/top/w$*,$*)

part-synth: build/part/synth.v
top-synth: build/top/synth.v
widths: build/part/w12/synth.v build/part/w14/synth.v build/part/w16/synth.v \
        build/top/w12/synth.v build/top/w14/synth.v build/top/w16/synth.v

# ---------------------------------------------------------------------------
# GDS
# ---------------------------------------------------------------------------
PLATFORM_DIR   := $(FLOW_HOME)/platforms/asap7
KIT_LEFS       := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach v,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(v)_1x_220121a.lef)
KIT_GDS        := $(foreach v,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(v)_220121a.gds)
KIT_MACRO_LEFS := $(foreach m,fakeram_32x46 fakeregfile_128x64 fakeregfile_64x64,$(PLATFORM_DIR)/lef/$(m).lef)
TOP_MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeram7_256x32.lef build/part/cdeq_part.lef

# stream DESIGN, DIRECTORY, MACRO LEFS, BLOCK GDS
define stream
	$(KLAYOUT) -b -r flow/gds.py -rd design=$(1) -rd def=$(2)/final.def -rd platform_dir=$(PLATFORM_DIR) \
	    -rd lefs="$(abspath $(KIT_LEFS) $(3))" -rd gds="$(KIT_GDS)" -rd blocks="$(4)" -rd out=$(2)/final.gds \
	    > $(2)/gds.log 2>&1 || (tail -20 $(2)/gds.log; exit 1)
	tail -1 $(2)/gds.log
endef

# ---------------------------------------------------------------------------
# Partition layout
# ---------------------------------------------------------------------------
PART_SETUP := flow/setup.tcl flow/libraries.tcl constraints/cdeq_part.func.sdc constraints/cdeq_part.ports.sdc

build/part/floorplan.odb: build/part/synth.v $(call src,flow/part_floorplan.tcl $(PART_SETUP)) $(PART_SETTINGS)
	LEVEL=part $(OPENROAD_RUN) flow/part_floorplan.tcl > build/part/floorplan.log 2>&1 || (tail -20 build/part/floorplan.log; exit 1)

build/part/pdn.odb: build/part/floorplan.odb $(call src,flow/part_pdn.tcl $(PART_SETUP)) $(PART_SETTINGS)
	LEVEL=part $(OPENROAD_RUN) flow/part_pdn.tcl > build/part/pdn.log 2>&1 || (tail -20 build/part/pdn.log; exit 1)

build/part/place.odb: build/part/pdn.odb $(call src,flow/place.tcl flow/place_finish.tcl flow/scan.tcl flow/reports.tcl $(PART_SETUP)) $(PART_SETTINGS)
	LEVEL=part $(OPENROAD_RUN) flow/place.tcl > build/part/place.log 2>&1 || (tail -20 build/part/place.log; exit 1)
	LEVEL=part $(call openroad_threads,1) flow/place_finish.tcl > build/part/place_finish.log 2>&1 || (tail -20 build/part/place_finish.log; exit 1)

build/part/cts.odb: build/part/place.odb $(call src,flow/cts.tcl flow/reports.tcl $(PART_SETUP)) $(PART_SETTINGS)
	LEVEL=part CORNERS="SS FF" $(OPENROAD_RUN) flow/cts.tcl > build/part/cts.log 2>&1 || (tail -20 build/part/cts.log; exit 1)

build/part/route.odb: build/part/cts.odb $(call src,flow/route.tcl flow/reports.tcl $(PART_SETUP)) $(PART_SETTINGS)
	LEVEL=part CORNERS="SS FF" $(call openroad_threads,$(PART_ROUTE_THREADS)) flow/route.tcl > build/part/route.log 2>&1 || (tail -20 build/part/route.log; exit 1)

# The ECO stage repairs the last violators on the routed database and routes
# the changed nets again; with none left it passes the database on unchanged.
PART_FINAL_SOURCE ?= eco
TOP_FINAL_SOURCE  ?= eco

build/part/eco.odb: build/part/route.odb $(call src,flow/eco.tcl flow/stale_nets.tcl flow/reports.tcl $(PART_SETUP)) $(PART_SETTINGS)
	LEVEL=part CORNERS="SS FF" $(call openroad_threads,$(PART_ECO_THREADS)) flow/eco.tcl > build/part/eco.log 2>&1 || (tail -20 build/part/eco.log; exit 1)

build/part/final.odb: build/part/$(PART_FINAL_SOURCE).odb $(call src,flow/finish.tcl flow/reports.tcl $(PART_SETUP)) $(PART_SETTINGS)
	LEVEL=part CORNERS="SS FF" FINAL_SOURCE=$(PART_FINAL_SOURCE) $(OPENROAD_RUN) flow/finish.tcl > build/part/finish.log 2>&1 || (tail -20 build/part/finish.log; exit 1)

build/part/final.gds: build/part/final.odb $(call src,flow/gds.py)
	$(call stream,cdeq_part,build/part,$(KIT_MACRO_LEFS))

part-floorplan: build/part/floorplan.odb
part-pdn: build/part/pdn.odb
part-place: build/part/place.odb
part-cts: build/part/cts.odb
part-route: build/part/route.odb
part-eco: build/part/eco.odb
part-final: build/part/final.odb
part-gds: build/part/final.gds

# ---------------------------------------------------------------------------
# Top layout
# ---------------------------------------------------------------------------
TOP_SETUP := flow/setup.tcl flow/libraries.tcl flow/settings.tcl constraints/cdeq_top.func.sdc constraints/cdeq_top.ports.sdc

# The abstract holds only pins and the L's obstructions, which the grid fixes.
build/part/cdeq_part.lef: build/part/pdn.odb $(call src,flow/part_abstract.tcl $(PART_SETUP)) $(PART_SETTINGS)
	LEVEL=part ABSTRACT_SOURCE=pdn $(OPENROAD_RUN) flow/part_abstract.tcl > build/part/abstract.log 2>&1 || (tail -20 build/part/abstract.log; exit 1)

# Timing views, one session a corner, from the routed partition. At TT and
# FF, the hold corners, their clock-to-output arcs take the shortest arrival
# (flow/view_arcs.tcl).
VIEW_ARCS := flow/view_arcs.tcl scripts/view_min_arcs.py

# Timing views, one session a corner, from the routed partition
build/part/cdeq_part_%_early.lib build/part/cdeq_part_%_late.lib: build/part/final.odb $(call src,flow/part_views.tcl $(VIEW_ARCS) $(PART_SETUP)) $(PART_SETTINGS)
	LEVEL=part CORNER=$* $(OPENROAD_RUN) flow/part_views.tcl > build/part/views_$*.log 2>&1 || (tail -20 build/part/views_$*.log; exit 1)

# The rewrite must lower a fixture's tables by its spreads, and stop on a
# clocked output without a spread, a spread for no such output, a missing
# edge, a negative or unread spread, a view not in ps and a table split over
# lines.
VIEW_ARCS_FAULT := build/check/view_arcs
VIEW_ARCS_CASES := tests/cases/view_arcs

view-arcs-fault:
	rm -rf $(VIEW_ARCS_FAULT) && mkdir -p $(VIEW_ARCS_FAULT)
	$(PYTHON) scripts/view_min_arcs.py $(VIEW_ARCS_CASES)/view.lib $(VIEW_ARCS_CASES)/spread.tsv $(VIEW_ARCS_FAULT)/good.lib
	grep -q 'values("222.00000,224.00000");' $(VIEW_ARCS_FAULT)/good.lib
	grep -q 'values("7.00000,11.00000");' $(VIEW_ARCS_FAULT)/good.lib
	sed 's/^q\[0\]/q[1]/' $(VIEW_ARCS_CASES)/spread.tsv > $(VIEW_ARCS_FAULT)/other_port.tsv
	! $(PYTHON) scripts/view_min_arcs.py $(VIEW_ARCS_CASES)/view.lib $(VIEW_ARCS_FAULT)/other_port.tsv $(VIEW_ARCS_FAULT)/bad.lib
	{ cat $(VIEW_ARCS_CASES)/spread.tsv; printf 'q[1]\t1.0000\t1.0000\n'; } > $(VIEW_ARCS_FAULT)/extra_port.tsv
	! $(PYTHON) scripts/view_min_arcs.py $(VIEW_ARCS_CASES)/view.lib $(VIEW_ARCS_FAULT)/extra_port.tsv $(VIEW_ARCS_FAULT)/bad.lib
	sed 's/9.0000$$/-/' $(VIEW_ARCS_CASES)/spread.tsv > $(VIEW_ARCS_FAULT)/no_fall.tsv
	! $(PYTHON) scripts/view_min_arcs.py $(VIEW_ARCS_CASES)/view.lib $(VIEW_ARCS_FAULT)/no_fall.tsv $(VIEW_ARCS_FAULT)/bad.lib
	sed 's/\t8.0000/\t-8.0000/' $(VIEW_ARCS_CASES)/spread.tsv > $(VIEW_ARCS_FAULT)/negative.tsv
	! $(PYTHON) scripts/view_min_arcs.py $(VIEW_ARCS_CASES)/view.lib $(VIEW_ARCS_FAULT)/negative.tsv $(VIEW_ARCS_FAULT)/bad.lib
	sed 's/\t8.0000/\t8.O/' $(VIEW_ARCS_CASES)/spread.tsv > $(VIEW_ARCS_FAULT)/unread.tsv
	! $(PYTHON) scripts/view_min_arcs.py $(VIEW_ARCS_CASES)/view.lib $(VIEW_ARCS_FAULT)/unread.tsv $(VIEW_ARCS_FAULT)/bad.lib
	sed 's/"1ps"/"1ns"/' $(VIEW_ARCS_CASES)/view.lib > $(VIEW_ARCS_FAULT)/ns.lib
	! $(PYTHON) scripts/view_min_arcs.py $(VIEW_ARCS_FAULT)/ns.lib $(VIEW_ARCS_CASES)/spread.tsv $(VIEW_ARCS_FAULT)/bad.lib
	sed 's/values("230.00000,232.00000");/values("230.00000, \\\n232.00000");/' $(VIEW_ARCS_CASES)/view.lib > $(VIEW_ARCS_FAULT)/split.lib
	grep -q '^232.00000");' $(VIEW_ARCS_FAULT)/split.lib
	! $(PYTHON) scripts/view_min_arcs.py $(VIEW_ARCS_FAULT)/split.lib $(VIEW_ARCS_CASES)/spread.tsv $(VIEW_ARCS_FAULT)/bad.lib
	test ! -e $(VIEW_ARCS_FAULT)/bad.lib
	@echo "view-arcs-fault: the rewrite lowered the fixture's arcs and stopped on each bad input, as it must"

PART_VIEWS       := build/part/cdeq_part.lef $(foreach corner,SS TT FF,$(foreach kind,early late,build/part/cdeq_part_$(corner)_$(kind).lib))
part-views: $(PART_VIEWS)

# The same views from the routing stage's database, before the ECO. The
# ECO adds and resizes a few data-path cells and leaves the clock tree and
# its latencies as routed, so the top is placed, given its tree and routed
# on these while the partition's ECO runs, and its own ECO stage repairs
# against the final views.
ROUTE_VIEW_DIR := build/part/route_views
ROUTE_VIEWS    := $(foreach corner,SS TT FF,$(foreach kind,early late,$(ROUTE_VIEW_DIR)/cdeq_part_$(corner)_$(kind).lib))

$(ROUTE_VIEW_DIR)/cdeq_part_%_early.lib $(ROUTE_VIEW_DIR)/cdeq_part_%_late.lib: build/part/route.odb $(call src,flow/part_views.tcl $(VIEW_ARCS) $(PART_SETUP)) $(PART_SETTINGS)
	mkdir -p $(ROUTE_VIEW_DIR)
	LEVEL=part CORNER=$* VIEW_SOURCE=route VIEW_DIR=$(ROUTE_VIEW_DIR) $(OPENROAD_RUN) flow/part_views.tcl \
	    > $(ROUTE_VIEW_DIR)/views_$*.log 2>&1 || (tail -20 $(ROUTE_VIEW_DIR)/views_$*.log; exit 1)

# The top is placed, repaired and timed against the routed partition's views
# only: a top balanced to the tree's views missed hold by 46 ps at SS on the
# routed ones (run signoff_01). Placement, the tree and routing read the
# routing stage's views, the ECO stage and everything after it the final
# ones. The top's floorplan redoes on a change of the abstract; a partition
# ECO changes only its final timing views, and those redo the top's ECO
# stage, which repairs against them, and everything after it.
TOP_VIEWS := PART_VIEWS=$(ROUTE_VIEW_DIR)

build/top/floorplan.odb: build/top/synth.v $(call src,build/part/cdeq_part.lef flow/top_floorplan.tcl $(TOP_SETUP)) | $(ROUTE_VIEWS)
	LEVEL=top $(TOP_VIEWS) $(OPENROAD_RUN) flow/top_floorplan.tcl > build/top/floorplan.log 2>&1 || (tail -20 build/top/floorplan.log; exit 1)

build/top/pdn.odb: build/top/floorplan.odb $(call src,flow/top_pdn.tcl flow/bumps.csv $(TOP_SETUP))
	LEVEL=top $(TOP_VIEWS) $(OPENROAD_RUN) flow/top_pdn.tcl > build/top/pdn.log 2>&1 || (tail -20 build/top/pdn.log; exit 1)

build/top/place.odb: build/top/pdn.odb $(call src,flow/place.tcl flow/place_finish.tcl flow/scan.tcl flow/reports.tcl $(TOP_SETUP))
	LEVEL=top $(TOP_VIEWS) $(OPENROAD_RUN) flow/place.tcl > build/top/place.log 2>&1 || (tail -20 build/top/place.log; exit 1)
	LEVEL=top $(TOP_VIEWS) $(call openroad_threads,1) flow/place_finish.tcl > build/top/place_finish.log 2>&1 || (tail -20 build/top/place_finish.log; exit 1)

build/top/cts.odb: build/top/place.odb $(call src,flow/cts.tcl flow/clock_leaves.tcl flow/reports.tcl $(TOP_SETUP))
	LEVEL=top $(TOP_VIEWS) CORNERS="SS FF" $(OPENROAD_RUN) flow/cts.tcl > build/top/cts.log 2>&1 || (tail -20 build/top/cts.log; exit 1)

build/top/route.odb: build/top/cts.odb $(call src,flow/route.tcl flow/reports.tcl $(TOP_SETUP))
	LEVEL=top $(TOP_VIEWS) CORNERS="SS FF" $(call openroad_threads,$(TOP_ROUTE_THREADS)) flow/route.tcl > build/top/route.log 2>&1 || (tail -20 build/top/route.log; exit 1)

# The top's ECO repairs against the routed partition's views. It follows
# their content, through stamps, so that views written again the same redo
# nothing. The views are also order-only prerequisites, because make does
# not chain a stamp's rule into the views' pattern rule, and make top-gds
# alone stopped with no rule for them.
build/top/eco.odb: build/top/route.odb $(call src,$(PART_VIEWS) flow/eco.tcl flow/stale_nets.tcl flow/reports.tcl $(TOP_SETUP)) | $(PART_VIEWS)
	LEVEL=top CORNERS="SS FF" $(call openroad_threads,$(TOP_ECO_THREADS)) flow/eco.tcl > build/top/eco.log 2>&1 || (tail -20 build/top/eco.log; exit 1)

build/top/final.odb: build/top/$(TOP_FINAL_SOURCE).odb $(call src,$(PART_VIEWS) flow/finish.tcl flow/port_paths.tcl flow/reports.tcl $(TOP_SETUP)) | $(PART_VIEWS)
	LEVEL=top CORNERS="SS FF" FINAL_SOURCE=$(TOP_FINAL_SOURCE) $(OPENROAD_RUN) flow/finish.tcl > build/top/finish.log 2>&1 || (tail -20 build/top/finish.log; exit 1)

build/top/final.gds: build/top/final.odb build/part/final.gds $(call src,flow/gds.py)
	$(call stream,cdeq_top,build/top,$(TOP_MACRO_LEFS),build/part/final.gds)

top-floorplan: build/top/floorplan.odb
top-pdn: build/top/pdn.odb
top-place: build/top/place.odb
top-cts: build/top/cts.odb
top-route: build/top/route.odb
top-eco: build/top/eco.odb
top-final: build/top/final.odb
top-gds: build/top/final.gds

flow/bumps.csv: flow/bumps.py flow/settings.tcl
	$(PYTHON) flow/bumps.py > $@

# ---------------------------------------------------------------------------
# Pictures for the run records
# ---------------------------------------------------------------------------
PYTHON_EXE ?= python3

runs/%_place.png: build/%/place.odb $(call src,flow/picture.tcl flow/picture.py)
	DB=$< BOXES=build/$*/place_boxes.txt $(OPENROAD) -no_init -exit flow/picture.tcl > build/$*/picture.log 2>&1
	$(PYTHON_EXE) flow/picture.py build/$*/place_boxes.txt $@

runs/%_final.png: build/%/final.odb $(call src,flow/picture.tcl flow/picture.py)
	DB=$< BOXES=build/$*/final_boxes.txt $(OPENROAD) -no_init -exit flow/picture.tcl > build/$*/picture.log 2>&1
	$(PYTHON_EXE) flow/picture.py build/$*/final_boxes.txt $@ $(PICTURE_ARGS)

# The top's picture draws the routed partition into each of its four copies.
runs/top_final.png: runs/part_final.png
runs/top_final.png: private PICTURE_ARGS = --partition build/part/final_boxes.txt

part-picture: runs/part_place.png
top-picture: runs/top_place.png

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------
# The floorplan check runs on the placed database, and must fail on a copy
# with a turned memory and a stray pin.
check-floorplan: build/part/place.odb build/top/place.odb
	LEVEL=part DB=build/part/place.odb $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl
	LEVEL=top DB=build/top/place.odb $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl

check-floorplan-fault: build/part/place.odb
	LEVEL=part $(OPENROAD) -no_init -exit tests/cases/floorplan_fault.tcl > build/flow/floorplan_fault.log 2>&1
	! LEVEL=part DB=build/flow/floorplan_fault.odb $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl

part-early: build/part/place.odb
	$(SIGNOFF) run signoff/cdeq_part.toml --early build/part/place.odb --out build/flow/early_part -j $(THREADS)

top-early: build/top/place.odb
	$(SIGNOFF) run signoff/cdeq_top.toml --early build/top/place.odb --out build/flow/early_top -j $(THREADS)
