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

![Routed top (run clean_06) with the routed partition drawn into its four copies: memories in orange, logic by unit, fill and buffers in grey](runs/top_final.png)

The picture shows the whole routed top of run clean_06, with that run's partition drawn
into each copy.

## Release 1.2

Release 1.2 is the commit whose message names it. It hands the block over from run
clean_06: one `make -j 2 signoff` from a fresh clone of commit 2dff43f with an empty
build folder, which built both levels, ran both sign-offs, flat timing and every check,
and stopped only in its last step, `make handoff`, on a fault of the new view rewrite
(an output edge with a shortest path only). With that mended (commit 64d79eb), `make
handoff` in the same build folder rewrote the partition's views with the same content,
redid no other stage, and built the hand-off (see runs/clean_06.rst). The partition is
signed off (SIGNOFF PASS). The top's verdict is SIGNOFF OPEN with only its three
'tool:' groups open, so the design as a whole is not signed off.
`make handoff` builds the views for integration; doc/integration.rst describes them.
Release 1.1 (commit a461723, run clean_03) and Release 1.0 (commit 8eaf2e4, databases
built in steps) came before it.

## RTL freeze

The RTL is frozen at commit 62f1631 (TRANSFORM_WIDTH = 12); no file under rtl/ has
changed since. Later RTL changes need a reason from a report, a review or a failing test.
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

The table compares the specification's targets with run clean_06 (see Release 1.2):
the partition's sign-off, whose verdict is SIGNOFF PASS, the top's sign-off, and the
flat timing and own checks on the same databases. runs/signoff.csv and runs/runs.csv
hold the figures, and runs/*.rst the records. SRAM paths and power rest on
typical-only views and are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 941 ps at SS with 5% OCV, 28 ps setup uncertainty | partition +12.1 ps; top +7.2 ps, output budgets +29.3 ps | clean_06 |
| Hold | 8 ps uncertainty, at SS, TT and FF | partition +14.7 / +12.5 / +5.8 ps; top +15.7 / +16.9 / +9.3 ps | clean_06 |
| Flat timing | setup at SS and hold at FF across both levels | func SS setup +7.2 ps, func FF hold +2.6 ps, shift FF hold +2.3 ps, shift SS setup +4,742.8 ps; hold at SS and TT +6.8 ps or more | scripts/flat_timing.tcl and the hand-off reports in clean_06 |
| Throughput | 64 cycles per 128-sample frame | 64 (latency 568 cycles) | clean_06 bench |
| Partition cells | about 27,000, ceiling 54,000 | 49,141 synthesized, 53,576 placed after the ECO | synth_01, clean_06 |
| Top cells | about 16,000 | 9,845 synthesized, 15,061 placed | synth_01, clean_06 |
| Partition utilization | 54% over the L | 53.2% after the ECO (side 151.20 um) | checks/utilization.tcl in clean_06 |
| Channels | at most 10 um | 9.72 um (die 312.12 um) | scripts/check_floorplan.tcl in clean_06 |
| SLVT share | at most 32% of cells | partition 9.1%, top 5.0% | checks/slvt.py in clean_06 |
| Exchange latency | at most 5 cycles each way | 4 to 5 cycles each way | checks/exchange_latency.py in clean_06 |
| Scan | six chains per partition, four in the top, at most about 2,000 flops | 7,617 partition flops on 6 chains, 32,865 flops on 28 chains with the four copies; every chain flushed | tb/scan in clean_06 |
| Equalization | profile of largest dispersion | -23.9 dB against an ideal compensator at 420 ps/nm | model study |
| Coverage | 90% of lines and branches | partition 99.7% / 98.0%; top 99.6% / 98.4% | clean_06 |
| Mutants | 85% of 30 and 70% of 20 in control | 96.7% and 90.0% at both levels; six survivors, none reachable | clean_06, verify_02 |
| Static IR drop | 3% per rail at 1.25 x peak power (partition 0.4%, top 2.0% at peak) | partition 0.329% (VDD) and 0.376% (VSS); top 0.983% (VDD) and 1.126% (VSS); sum 1.88% at 1.25 x peak | clean_06; checks/ir_sum.py |
| Clock-pin slew | 60 ps at TT | partition 34.4 ps; top 46.1 ps (profile_wdata[16]) | clean_06 |
| Port skew | 47 ps (5% of the period) | partition 13.1 ps; top 9.0 ps (clk), 67.1 ps (axi_aclk, limit 94 ps) | clean_06 |
| Power | (peak workload) | partition 80.1 mW; block 347.2 mW | clean_06 |
| Sign-off | SIGNOFF PASS at both levels | partition SIGNOFF PASS; top SIGNOFF OPEN, only the three 'tool:' groups open | clean_06 |

## Status

The design is not signed off: the partition is, and the top has nothing open but its
'tool:' rows. The table's figures and the closed items come from run clean_06 (flow of
commit 2dff43f; the hand-off of commit 64d79eb, whose only flow change is in the view
rewrite and left every view's content as it was); each open item names its own run.

Closed: the specification and bit-exact model, the full RTL of both levels at width 12
(frozen), the self-checking testbench with eleven runs that pass at both levels, SDC for
the func and shift modes of both levels, and the flow from RTL to GDS at both levels,
ECO stages included. One `make -j 2 signoff` from a fresh clone (run clean_06) built
both levels and ran both sign-offs in 2 hours 38 minutes: the partition to SIGNOFF PASS
in 1 hour 44 minutes (routing without violation, two ECO rounds), the top routed without
violation, its ECO stage ended by itself after three rounds, and its sign-off passed
every group but the three 'tool:' ones: setup, hold and every port budget at every
corner, clock-pin and signal slew, port skew, no short, no routing rule violation, LVS,
the gate-level bench, and its grid within its share of the drop budget. Flat timing,
the scan flush of all 28 chains, the scan isolation proof, every own check and every
fault case passed on these databases. The partition's TT and FF timing views, and the
block's, now give each output's shortest clock-to-output (flow/view_arcs.tcl): the
installed model writer keeps the longest arrival only, by which the top alone had read
the partitions' merge outputs about 7 ps better than flat timing (run view_arcs_01).
CI runs `make -j 8 check` in about 10 minutes (10 minutes on a clean clone of commit
2dff43f).

Open:

- The one command did not run to its end unaided: `make handoff`, its last step,
  stopped in run clean_06 on the top's scan outputs, which have a shortest path only,
  and was run again after commit 64d79eb in the same build folder. The flow of that
  commit has not run from a fresh clone.
- Flat hold at FF keeps +2.6 ps (func) and +2.3 ps (shift), on the scan input path from
  scan_in[2] into u_merger.hold_i2[4], which the top alone reads at +10.0 ps: its input
  delay counts from the mean clock arrival of every register in the session, and flat
  timing counts the partitions' registers in that mean. The SS view keeps the longest
  clock-to-output, so the top alone reads hold at SS on the partitions' outputs at their
  longest arrival; flat timing reads hold at SS at +6.9 ps (hand-off reports).
- Runs at the same thread counts repeat in part: run clean_06 repeated clean_03's and
  clean_05's partition exactly up to its ECO database, and the top's synthesis,
  floorplan and placement, but in clean_05 the top's clock tree stage wrote a database of
  other content than clean_03's with the same log, and its detailed routing parted from
  there (clean_06's tree read other views, so it does not show whether that repeats).
- The stepped ECO route (commit ebcb8e6) gains only where its first pass leaves fewer than
  the router's 100 violations; in the top's first round of clean_06 (399 nets, 343
  violations after the first pass) routing took 27 minutes at 12 threads.
- repair_timing's own last hold figure is not the extraction's, and the ECO's slew repair
  uses repair_design, which reads no extraction (EST-0027): the top's final stage swaps
  the drivers still over their limit to SLVT without new routing (two in run clean_06);
  a driver that is already SLVT would stay over its limit.
- The top's DRC deck ran on 205 of the die's 1,024 windows, the partition's on 52 of 256
  in each sign-off run and on four other draws of 52 (runs part_drc_seed1 to 4, all
  passing).

Known tool limits: the sign-off's placement and macro-overlap checks take each partition's
whole bounding box as occupied, because the kit's technology LEF has no OVERLAP layer, so
the hub's cells in the notches read as overlaps (1,178 and 87,191 in run clean_06, 1,177
and 86,954 in run clean_05).
scripts/check_top_placement.tcl stands in for both. The top's DRC draws the memories
inside the partitions as empty cells, without their LEF pins, so the partition's via pads
on those pins read as 2,916 M4 width and 20 M4 spacing markers; scripts/check_nested_pins.py
stands in, and shows that every marker lies on such a pin. These are the rows in
signoff/pending that start with 'tool:', tried again under signoff 1.6d in runs clean_03,
clean_05 and clean_06 with the same result. The global router closes the top routing layer over a block whose
obstructions reach the layer below it, which is why the abstract stops at M5.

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
                          # own checks, fault cases, then make handoff; two jobs let the
                          # top's placement and routing run beside the partition's ECO
                          # and sign-off (thread counts pinned per stage in flow/flow.mk:
                          # the partition's routing 14, the top's routing 11 and ECO 12,
                          # the partition's ECO 4; sign-off jobs 4 and 12)
    make handoff          # views of both levels in build/handoff (GDS, LEF, Liberty by
                          # corner, netlists, extraction, SDC), the timing reports of
                          # each level and flat, and the drop maps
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
