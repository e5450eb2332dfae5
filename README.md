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

![Placed top with the four partition copies](runs/top_place.png)

## Targets and results

The table compares the specification's targets with the latest measurements. Layout
figures come from runs on commit 2c62e29, and the bench, coverage and mutation figures
from the `make -j 2 check` run on a clean clone of commit 372dcab (both at
TRANSFORM_WIDTH = 12); runs/runs.csv lists every layout run. Figures that rest on the
typical-only SRAM timing views are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 941 ps at SS with 5% OCV, 28 ps setup uncertainty | placed: partition -39.6 ps, top +0.1 ps (aim at placement -47 ps); after the partition's clock tree -4.2 ps; not routed | part-place-04, top-place-07, part-cts-03 |
| Hold | 8 ps uncertainty, also at FF | partition after its clock tree -68.8 ps on register-file write masks | part-cts-03 |
| Throughput | 64 cycles per 128-sample frame | 64 | bench workload |
| Partition cells | about 27,000, ceiling 54,000 | 49,141 synthesized, 54,904 after the clock tree | synth_01, part-cts-03 |
| Top cells | about 16,000 | 9,845 synthesized, 11,034 placed | synth_01, top-place-07 |
| Partition utilization | 54% over the L | 54.1% after the clock tree (side 151.20 um) | part-cts-03 |
| Channels | at most 10 um | 9.72 um (die 312.12 um) | top-place-07 |
| SLVT share | at most 32% of cells | 9.4% after synthesis | synth_01 |
| Exchange latency | at most 5 cycles each way | 4 cycles each way by design (hub input, butterfly and output registers) | RTL |
| Equalization | profile of largest dispersion | -23.9 dB against an ideal compensator at 420 ps/nm | model study |
| Coverage | 90% of lines and branches | top 99.6% / 98.4%, partition 99.7% / 98.0% | signoff coverage |
| Mutants | 26 of 30 and 14 of 20 caught | 29 of 30 and 18 of 20 at each level | signoff mutants, runs/verify_01.rst |
| Static IR drop | 3% at 1.25 x peak power | not measured yet | |
| Sign-off | SIGNOFF PASS at both levels | not run yet | |

## Status

Closed: the specification and bit-exact model (model/), the full RTL of both levels at
width 12, the self-checking testbench with eleven runs that pass at both levels, SDC for
the func and shift modes of both levels, and the flow through placement (and the
partition's clock tree) with scan chains, clock gates and the L-shaped floorplan, which
meets the placement timing aim at both levels.

Open: routing, GDS, views and the full sign-off of both levels; the partition's hold misses
on the register-file write masks after its clock tree; the top's own clock tree; IR-drop
analysis; the project's own checks beyond the floorplan check (four-state simulation,
scan-shift simulation, flat timing, SLVT share and IR sum scripts); a few mutation
survivors still without a test. The design is not signed off.

## Tools

The project needs the installed `signoff` command (the sign-off), Yosys with read_slang,
OpenROAD with OpenROAD-flow-scripts' ASAP7 platform at $FLOW_HOME, Verilator 5, Icarus
Verilog, Python 3 with NumPy, and GNU make.

## Use

    make -j 2 check       # the test command: model check, bench, coverage and mutants at
                          # both levels, beside the partition flow through placement,
                          # the floorplan check and the early sign-off of both levels
    make part-place       # partition synthesis, floorplan, grid and placement
    make top-place        # top, on the partition's abstract and views
    python3 model/make_cases.py   # regenerate the bench vectors from the model

build/ holds every output and is never committed.

## Repository

| Folder | Content |
|---|---|
| rtl/ | SystemVerilog RTL: package, common wrappers, partition, top |
| tb/ | testbench and behavioural SRAM models |
| model/ | bit-exact Python model, equalizer study, vector generator |
| tests/cases/ | generated bench vectors and the floorplan fault case |
| constraints/ | SDC by level and mode |
| flow/ | Yosys and OpenROAD scripts, one a stage, and flow.mk |
| scripts/ | the project's own checks |
| signoff/ | sign-off configurations and the locked limits |
| designs/ | design descriptions for the sign-off command |
| doc/ | specification, interface and design review |
| runs/ | table of runs, run records, layout pictures and report excerpts |
