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

![Routed top (run top_eco_07) with the routed partition drawn into its four copies: memories in orange, logic by unit, fill and buffers in grey](runs/top_final.png)

The picture shows the whole routed top after its ECO stage (run top_eco_07), with the
partition of run part_eco_05 drawn into each copy.

## Release 1.0

Release 1.0 is the commit whose message names it. It hands the block over from the best
routed databases: the partition of runs part_route_05 and part_eco_05 (flow of commit
704c801), signed off in run signoff_05, and the top of runs top_route_07 and top_eco_07
(flow of commits 3e27c17 and f4d0a92), judged in run signoff_11. The design is not signed
off: the top's verdict is SIGNOFF OPEN, with only its three 'tool:' groups open, and a
one-command `make signoff` from a clean checkout has not run to its end (see Status).
`make handoff` builds the views for integration; doc/integration.rst describes them.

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

The table compares the specification's targets with the latest measurements. The
partition's figures come from run signoff_05, whose verdict is SIGNOFF PASS, on the
database that a clean build folder gave with the flow of commit 704c801 (runs
part_route_05 and part_eco_05). The top's figures come from run signoff_11, a full run
on the top that the flow of commit 3e27c17 routed (run top_route_07) and repaired (run
top_eco_07) and whose final stage, in commit f4d0a92, gave the output port paths margin
for flat timing, and from the flat timing of runs signoff_05 and signoff_11.
runs/signoff.csv and runs/runs.csv hold the figures, and runs/*.rst the records. SRAM
paths and power rest on typical-only views and are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 941 ps at SS with 5% OCV, 28 ps setup uncertainty | partition +14.1 ps; top +7.5 ps, output budgets +23.7 ps, output budgets included | signoff_05; signoff_11 |
| Hold | 8 ps uncertainty, at SS, TT and FF | partition +16.9 / +14.4 / +9.3 ps; top +14.4 / +16.6 / +10.1 ps | signoff_05; signoff_11 |
| Flat timing | setup at SS and hold at FF across both levels | func SS setup +7.5 ps, func FF hold +3.2 ps, shift FF hold +3.2 ps, shift SS setup +4,741.6 ps | scripts/flat_timing.tcl on signoff_05 and signoff_11 |
| Throughput | 64 cycles per 128-sample frame | 64 (latency 568 cycles) | signoff_05 bench |
| Partition cells | about 27,000, ceiling 54,000 | 49,141 synthesized, 53,592 placed after the ECO | synth_01, signoff_05 |
| Top cells | about 16,000 | 9,845 synthesized | synth_01 |
| Partition utilization | 54% over the L | 53.3% after the ECO (side 151.20 um) | checks/utilization.tcl on part_eco_05 |
| Channels | at most 10 um | 9.72 um (die 312.12 um) | scripts/check_floorplan.tcl |
| SLVT share | at most 32% of cells | partition 9.1%, top 5.0% | checks/slvt.py on part_eco_05 and the top of signoff_11 |
| Exchange latency | at most 5 cycles each way | 4 to 5 cycles each way | checks/exchange_latency.py on part_eco_05 and the top of signoff_11 |
| Scan | six chains per partition, four in the top, at most about 2,000 flops | 7,617 partition flops on 6 chains, 32,865 flops on 28 chains with the four copies; every chain flushed | tb/scan on the netlists of part_eco_05 and the top of signoff_11 |
| Equalization | profile of largest dispersion | -23.9 dB against an ideal compensator at 420 ps/nm | model study |
| Coverage | 90% of lines and branches | partition 99.7% / 98.0%; top 99.6% / 98.4% | signoff_05; signoff_11 |
| Mutants | 85% of 30 and 70% of 20 in control | 96.7% and 90.0% at both levels; six survivors, none reachable | signoff_05, signoff_11, verify_02 |
| Static IR drop | 3% per rail at 1.25 x peak power (partition 0.4%, top 2.0% at peak) | partition 0.329% (VDD) and 0.376% (VSS); top 0.984% (VDD) and 1.126% (VSS); sum 1.88% at 1.25 x peak | signoff_05; signoff_11; checks/ir_sum.py |
| Clock-pin slew | 60 ps at TT | partition 34.4 ps; top 45.5 ps (profile_wdata[16]) | signoff_05; signoff_11 |
| Port skew | 47 ps (5% of the period) | partition 14.4 ps; top 11.0 ps (clk), 68.5 ps (axi_aclk, limit 94 ps) | signoff_05; signoff_11 |
| Power | (peak workload) | partition 80.1 mW; block 347.2 mW | signoff_05; signoff_11 |
| Sign-off | SIGNOFF PASS at both levels | partition SIGNOFF PASS; top SIGNOFF OPEN, only the three 'tool:' groups open | signoff_05; signoff_11 |

## Status

The design is not signed off: the partition is, and the top has nothing open but its
'tool:' rows, but the top's figures come from a build that was made in steps, and the
clean one-command run has not reached the top's sign-off. The figures in the table come
from the flow of commits 704c801 (partition), 3e27c17 and f4d0a92 (top) and the runs
named there.

Closed: the specification and bit-exact model, the full RTL of both levels at width 12
(frozen), the self-checking testbench with eleven runs that pass at both levels, SDC for
the func and shift modes of both levels, and the flow from RTL to GDS at both levels,
ECO stages included. The partition was rebuilt from an empty build folder by make and
passes its sign-off (run signoff_05). The top was rebuilt by make from its clock-tree
stage: it routes globally in 38 s with no overflow and in detail with no violation (run
top_route_07), its ECO stage ends by itself after two rounds (run top_eco_07), and its
full sign-off (run signoff_11) passes every group but the three 'tool:' ones: setup,
hold and every port budget at every corner, clock-pin and signal slew, port skew, no
short, no routing rule violation, LVS, the gate-level bench, and its grid within its share
of the drop budget. Flat timing, the scan flush of all 28 chains, the scan isolation proof
and every own check pass on these databases. CI runs `make -j 8 check` in about 15
minutes. `make handoff` built the views and timing reports of both levels from these
databases and runs signoff_05 and signoff_11.

One-command run (run clean_01, flow of commit 48287d9): `make -j 2 signoff` from a fresh
clone with an empty build folder took the partition to SIGNOFF PASS in 2 hours 52
minutes (setup +14.1 ps, hold +13.7 / +14.8 / +9.8 ps, one ECO round), and routed the
top with no violation in 3 hours (global route without overflow, detailed route in 72
minutes). The top's ECO stage needed a second round for the same scan hop as in run
top_eco_07, and the run was still in that round's routing when the session ended, so the
top's final stage, its sign-off, flat timing, the checks after them and `make handoff`
were not reached in that run.

Open:

- The clean one-command `make signoff` has not reached its end. From run clean_01's stage
  times it takes about 6.5 hours, longer than a working session here holds a run: the
  partition to its sign-off 2.9 hours, the top's routing to 2.9 hours from the start, and
  its ECO stage about 2.2 hours in two rounds of detailed routing.
- Weakness, with its cause read (runs top_eco_07 and clean_01): in the top's first ECO
  round the slew repair at SS splits net _01788_, which drives the scan input of
  ix_in_re[9] and a data cell (_10506_). The hold repairs at TT and FF that follow in the
  same round read the extraction from before the split, which still carries the long wire
  to _10506_ (the reader's STA-1651 warnings), so the scan hop looks slow enough; once the
  split net is routed the hop misses hold by -22.7 ps at FF, over 30 ps below what the FF repair saw.
  A second round repairs it, at the cost of a second detailed route. The ECO stage now
  gives the nets that an earlier session of the round changed the placement estimate
  instead of the old extraction (flow/stale_nets.tcl, commit 9a9807e). This change has
  been run only on a small routed test block, where the estimate and the filtered
  extraction annotate as intended; it has not run on either level's routed database, so
  whether it saves the second round is open.
- The stepped ECO route (commit ebcb8e6) routes a small change in a third to a half of the
  stock schedule's time (run eco_steps_01: 30 nets in 18 minutes), but where its first
  pass leaves more than the router's threshold of 100 violations the following passes
  sweep the die again: the top's first round (345 nets) took 62 minutes at 12 threads,
  as long as the stock schedule at 8 (run clean_01).
- The top's DRC deck ran on 205 of the die's 1,024 windows, the partition's on 52 of 256
  in run signoff_05 and on four other draws of 52 (runs part_drc_seed1 to 4, all passing).

Known tool limits: the sign-off's placement and macro-overlap checks take each partition's
whole bounding box as occupied, because the kit's technology LEF has no OVERLAP layer, so
the hub's cells in the notches read as overlaps. scripts/check_top_placement.tcl stands in
for both. The top's DRC draws the memories inside the partitions as empty cells, without
their LEF pins, so the partition's via pads on those pins read as 2,916 M4 width and 20 M4
spacing markers; scripts/check_nested_pins.py stands in, and shows that every marker lies
on such a pin. These are the rows in signoff/pending that start with 'tool:', tried again
under signoff 1.6d in run signoff_11 and again, for placement and macro overlap, on the
same top on 2026-12-22 (same figures). The global router closes the top routing layer over
a block whose obstructions reach the layer below it, which is why the abstract stops at
M5.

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
