# Colac-CDEQ

Colac-CDEQ is the chromatic-dispersion equalizer slice of a coherent optical DSP. It is a
256-subchannel modified-DFT filter bank with a two-tap ELT prototype and one complex tap
per subchannel, taking two 10-bit I/Q samples per cycle at 1.0625 GHz and returning two
12-bit samples per cycle. The transforms are split radix-4 over four identical hardened
partitions (cdeq_part) placed mirrored around a top (cdeq_top) that holds the sample
distributor and merger, both exchanges, the AXI4-Lite registers and four CD profile
memories. The design is in ASAP7 with 36 SRAMs. doc/specification.rst describes it,
doc/interface.rst gives every port and register, and doc/design_review.rst keeps the
review findings with the tests that cover them.

![Routed top (run clean_08) with the routed partition drawn into its four copies: memories in orange, logic by unit, fill and buffers in grey](runs/top_final.png)

The picture shows the whole routed top of run clean_08, with that run's partition drawn
into each copy.

## Release 1.4

Release 1.4 is the commit whose message names it. It mends two faults of release 1.3
at the ports and times scan_en in shift mode, and hands the block over from run
clean_08 (runs/clean_08.rst). The top's RTL changed in two places. After a swap taken
while the datapath runs, busy now also waits until a frame accepted after the swap has
ended at the input and reached the equalizers, so a swap frame that arrives with gaps
no longer lets busy clear early. The AXI slave no longer raises a ready for a core
access at the edge at which it first sees the core reset. The bench runs swap_busy and
reset_core fail on release 1.3 and pass on this RTL. The shift mode of both levels now
leaves scan_en free, so its paths to every scan flop and clock-gate test enable are
timed at every corner. The partition's RTL and the flow are unchanged, and the
partition's databases, views and GDS equal release 1.3's, stage by stage.

Run clean_08 built both levels from a fresh clone of commit f9cc75a, the commit that
changed the RTL and the SDC. Both sign-offs, every check and `make handoff` then ran on
those databases at commit 64e89d7, whose later changes touch only the bench, the
documents, the run records and the Makefile's RECORD switch, so no layout stage's input
differs. The partition is signed off (SIGNOFF PASS). The top's verdict is SIGNOFF OPEN
with only its three 'tool:' groups open, so the design as a whole is not signed off.
Release 1.3 (commit f3dc8ed, run clean_07), Release 1.2 (commit 70c71b6, run clean_06),
Release 1.1 (commit a461723, run clean_03) and Release 1.0 (commit 8eaf2e4) came
before it.

Since release 1.4, commit b96e6d4 changed the bench alone. Run reset_core now ends with
64 core resets made while no frame is in flight, one for each word of both tap banks,
each with that word flipped on read. It fails if any 32x46 memory is accessed after
them or PARITY_STATUS is set. A twiddle whose valid pipeline a reset sets to ones
passed every run before this check and fails reset_core with it (run verify_04). No
RTL, constraint or flow file changed, so the layout and sign-off figures below are
still run clean_08's. The bench, coverage and mutant figures of the new bench
(verify_04) equal clean_08's. At gate level it has been run only on the partition's
synthesized netlist.

## RTL freeze

The RTL was frozen at commit 62f1631 (TRANSFORM_WIDTH = 12). Commit f9cc75a changed
four files of the top (cdeq_config, cdeq_input, cdeq_top and cdeq_axi_slave) for the
two faults that the bench runs swap_busy and reset_core show on the earlier RTL; the
partition's RTL has not changed since 62f1631. Later RTL changes need a reason from a
report, a review or a failing test.
The outline that 54% utilization over the L gives on the placed, scan-inserted and
hold-fixed partition (run part-cts-04, 54.1%) is the locked die-area goal:

| Quantity | Value |
|---|---|
| partition side S | 151.20 um |
| notch | 75.60 um (S / 2) |
| channel | 9.72 um |
| hub | 160.92 um (S + channel) |
| die | 312.12 um x 312.12 um (2S + channel) |


## Targets and results

The table compares the specification's targets with run clean_08 (see Release 1.4):
the partition's sign-off, whose verdict is SIGNOFF PASS, the top's sign-off, and the
flat timing, hand-off reports and own checks on the same databases. runs/signoff.csv and
runs/runs.csv hold the figures, and runs/*.rst the records. SRAM paths and power rest on
typical-only views and are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 941 ps at SS with 5% OCV, 28 ps setup uncertainty | partition +14.1 ps; top +7.6 ps, output budgets +23.9 ps | clean_08 |
| Hold | 8 ps uncertainty, at SS, TT and FF, in func and shift | partition +13.7 / +14.8 / +9.8 ps; top +23.1 / +16.5 / +8.2 ps | clean_08 |
| Flat timing | setup at SS and hold at every corner across both levels | func SS setup +7.6 ps; func hold +6.6 / +5.7 / +1.7 ps at SS / TT / FF; shift hold +6.6 / +5.7 / +1.7 ps; shift SS setup +4,837.0 ps | hand-off reports and scripts/flat_timing.tcl in clean_08 |
| Partition outputs | the top's view agrees with flat timing | hold at SS through the partitions' outputs +39.6 ps in the top alone (early view), +44.5 ps flat | hand-off reports in clean_08 |
| Throughput | 64 cycles per 128-sample frame | 64 (latency 568 cycles) | clean_08 bench |
| Partition cells | about 27,000, ceiling 54,000 | 49,141 synthesized, 53,586 placed after the ECO | synth_01, clean_08 |
| Top cells | about 16,000 | 9,892 synthesized, 14,962 placed | clean_08 |
| Partition utilization | 54% over the L | 53.3% after the ECO (side 151.20 um) | checks/utilization.tcl in clean_08 |
| Channels | at most 10 um | 9.72 um (die 312.12 um) | scripts/check_floorplan.tcl in clean_08 |
| SLVT share | at most 32% of cells | partition 9.1%, top 5.4% | checks/slvt.py in clean_08 |
| Exchange latency | at most 5 cycles each way | 4 to 5 cycles each way | checks/exchange_latency.py in clean_08 |
| Scan | six chains per partition, four in the top, at most about 2,000 flops | 7,617 partition flops on 6 chains, 32,875 flops on 28 chains with the four copies; every chain flushed | tb/scan in clean_08 |
| Equalization | profile of largest dispersion | -23.9 dB against an ideal compensator at 420 ps/nm | model study |
| Coverage | 90% of lines and branches | partition 99.7% / 98.0%; top 99.6% / 98.4% | clean_08 |
| Mutants | 85% of 30 and 70% of 20 in control | partition 96.7% and 90.0%; top 93.3% and 90.0%; seven survivors, none reached by the traces of verify_02 and verify_03; the same on the bench of b96e6d4 | clean_08, verify_02, verify_03, verify_04 |
| Static IR drop | 3% per rail at 1.25 x peak power (partition 0.4%, top 2.0% at peak) | partition 0.329% (VDD) and 0.376% (VSS); top 0.985% (VDD) and 1.126% (VSS); sum 1.88% at 1.25 x peak | clean_08; checks/ir_sum.py |
| Clock-pin slew | 60 ps at TT | partition 34.4 ps; top 41.1 ps (profile_wdata[7]) | clean_08 |
| Port skew | 47 ps (5% of the period) | func: partition 14.1 ps; top 15.4 ps (clk), 83.5 ps (axi_aclk, limit 94 ps); shift (limit 500 ps): partition 29.1 ps, top 97.9 ps | clean_08 |
| Power | 295 mW at the peak workload (Section 12.7) | partition 80.1 mW; block 347.2 mW (not met) | clean_08 |
| Sign-off | SIGNOFF PASS at both levels | partition SIGNOFF PASS; top SIGNOFF OPEN, only the three 'tool:' groups open | clean_08 |

## Status

The design is not signed off: the partition is, and the top has nothing open but its
'tool:' rows. The table's figures and the closed items come from run clean_08 (layout of
commit f9cc75a, sign-offs and checks at commit 64e89d7); each open item names its own
run.

Closed: the specification and bit-exact model, the full RTL of both levels at width 12,
the self-checking testbench with twelve runs that pass at both levels, SDC for the func
and shift modes of both levels (shift mode times scan_en), and the flow from RTL to GDS
at both levels, ECO stages included. In run clean_08 the partition's stages repeated
release 1.3's databases, views, netlist, extraction and GDS (26 of 26 checksums equal),
and the partition's sign-off gave SIGNOFF PASS. The top routed without violation, its
ECO stage ended by itself after two routed rounds, and its sign-off passed every group
but the three 'tool:' ones: setup, hold and every port budget at every corner in both
modes, clock-pin and signal slew, port skew, no short, no routing rule violation, LVS,
the gate-level bench, and its grid within its share of the drop budget. Flat timing, the
hand-off reports of every scope, mode and corner, the scan flush of all 28 chains, the
scan isolation proof, every own check and every fault case passed on these databases.
CI runs `make -j 8 check` in 10 to 15 minutes (15 minutes on a clean clone of commit
64e89d7 beside a sign-off run).

Open:

- The bench of commit b96e6d4, whose run reset_core has the idle core resets of run
  verify_04, has been run at gate level only on the partition's synthesized netlist
  (all twelve runs from four starts passed). The final netlists of both levels and the
  top's synthesized netlist were not simulated with it, because no layout was rebuilt
  for it.
- Power at the peak workload is 347.2 mW against the specification's 295 mW target.
  The plan in the specification's Section 12.7 gates the idle memory clocks by their own
  access and estimates the block at about 317 mW on the kit's memory views, short of the
  target, because the 32x46 memory model's bench checks need a clock edge after every
  access (run power_01). Its review (Colac-CDEQ Design Review, Section 5) left the gate's
  hold and setup cost at the memories open. The gating is not implemented.
- The top's DRC deck ran on 205 of the die's 1,024 windows in the sign-off of run
  clean_08, and on two other draws of 205 of clean_08's GDS, in which every judged
  marker lies on a nested memory pin (runs top_drc_seed1 and 2, with the counts of the
  same draws on run clean_07's top, which also had draws 3 and 4).
  The partition's deck ran on 52 of 256 in each sign-off run and on four other draws of
  52 (runs part_drc_seed1 to 4, all passing) of the partition that clean_08 repeated.
- The stepped ECO route gains only where its first pass leaves fewer than the router's
  100 violations; in the top's first round of clean_08 (785 violations after the first
  pass) routing took three passes and 31 minutes.
- repair_timing's own last hold figure is not the extraction's, and the ECO's slew repair
  uses repair_design, which reads no extraction (EST-0027): the top's final stage swaps
  the drivers still over their limit to SLVT without new routing (none in run clean_08,
  one in clean_07); a driver that is already SLVT would stay over its limit.
- The block's own sign-off reads one partition view a corner, the late one at SS, so its
  hold at SS on the partitions' outputs is read at their longest arrival; the hand-off
  reports read the early view for hold (+39.6 ps, flat +44.5 ps, run clean_08).

Known tool limits: the sign-off's placement and macro-overlap checks take each partition's
whole bounding box as occupied, because the kit's technology LEF has no OVERLAP layer, so
the hub's cells in the notches read as overlaps (1,215 and 87,310 in run clean_08).
scripts/check_top_placement.tcl stands in for both. The top's DRC draws the memories
inside the partitions as empty cells, without their LEF pins, so the partition's via pads
on those pins read as 2,916 M4 width and 20 M4 spacing markers; scripts/check_nested_pins.py
stands in, and shows that every marker lies on such a pin. These are the rows in
signoff/pending that start with 'tool:', tried again under signoff 1.6d in runs clean_03,
clean_05, clean_06, clean_07, clean_08 and signoff_12 (clean_08's build) with the same result. The global router closes the top
routing layer over a block whose obstructions reach the layer below it, which is why the
abstract stops at M5.

## Tools

The project needs the installed `signoff` command (the sign-off), Yosys with read_slang,
OpenROAD with OpenROAD-flow-scripts' ASAP7 platform at $FLOW_HOME, KLayout, Verilator 5,
Icarus Verilog, Python 3 with NumPy, and GNU make.

## Use

    make -j 8 check       # the test command: model check, bench, coverage and mutants at
                          # both levels, beside the partition flow through placement, the
                          # floorplan check, the early sign-off of both levels, the own
                          # checks that need no routed layout and the scan flush of the
                          # placed partition
    make -j 2 signoff     # both levels to GDS, sign-off of each, flat timing, scan flush,
                          # own checks, fault cases, make handoff and make checksums;
                          # two jobs let the top's placement and routing run beside the
                          # partition's ECO and sign-off (thread counts pinned per
                          # stage in flow/flow.mk: the partition's routing 14, the
                          # top's routing 11 and ECO 12, the partition's ECO 4, the
                          # mirroring 1; sign-off jobs 4 and 12)
    make -j 2 signoff RECORD=--record   # the same, and the sign-off writes each
                          # level's figures into runs/signoff.csv, which the record
                          # check of every later run compares with
    make handoff          # views of both levels in build/handoff (GDS, LEF, early and
                          # late Liberty by corner, netlists, extraction, SDC), the
                          # timing reports of each level and flat, and the drop maps
    make checksums        # MD5 of every stage's output at both levels, for comparing
                          # runs (build/checksums.txt; make signoff ends with it)
    make scan-isolation   # proof on the final netlists that no flop captures a scan input
                          # in func mode and that every scan output carries only a chain's
                          # last flop (the reasons for the top's two scan exceptions)
    make check-nested-pins  # the top DRC's markers on the pins of the partitions' memories
    make grid-estimate ESTIMATE_LEVEL=part   # the grid stage's drop estimate
    make part-gds         # partition only, through routing and GDS
    make top-gds          # top with the four partition copies
    python3 model/make_cases.py   # regenerate the bench vectors from the model

build/ holds every output and is never committed. A stage is redone when the content of
one of its sources changes (stamps under build/stamps), not when only its date does.

## Repository

| Folder | Content |
|---|---|
| rtl/ | SystemVerilog RTL: package, common wrappers, partition, top |
| tb/ | testbench, behavioural SRAM models, scan flush and four-state benches |
| model/ | bit-exact Python model, equalizer study, vector generator |
| tests/cases/ | generated bench vectors and the floorplan fault cases |
| constraints/ | SDC by level and mode |
| flow/ | Yosys and OpenROAD scripts, one a stage, the grid estimate, flow.mk, the make fragments and the GDS writer |
| checks/ | the project's own checks with their fault cases |
| scripts/ | floorplan and top placement checks, cell counts, flat and hand-off timing, drop maps |
| signoff/ | sign-off configurations, the locked limits and the pending list |
| designs/ | design descriptions for the sign-off command |
| doc/ | specification, interface, integration notes and design review |
| runs/ | table of runs, run records, layout and drop pictures and report excerpts |
