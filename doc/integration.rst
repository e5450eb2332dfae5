======================
Colac-CDEQ Integration
======================

1 Block
=======

Colac-CDEQ is the chromatic-dispersion equalizer slice of a coherent DSP, built in
ASAP7 as one hard block (cdeq_top). It takes two 10-bit I/Q samples per cycle at
1.0625 GHz on its west edge, returns two 12-bit I/Q samples per cycle on its east edge,
and is configured over an AXI4-Lite slave on its south edge. Inside, four copies of one
hardened partition (cdeq_part) sit around a central hub that holds the top's own logic
and four profile memories. The function, the registers and the port behaviour are
given in Colac-CDEQ Specification and Colac-CDEQ Interface. This document gives what
the chip needs to place, supply, clock, reset, test and time the block, for release
1.4.

The views handed over for the release are listed in Table 1. They are written from the
final databases of both levels by the hand-off targets of the Makefile, and the timing
reports of Section 11 come from the sign-off runs of the same databases.

.. table:: Table 1. Hand-off views

   ==============================  ==================================================
   View                            Content
   ==============================  ==================================================
   cdeq_top.gds                    layout of the block with the partition merged in
   cdeq_top.lef                    abstract of the block (Section 10)
   cdeq_top_SS_late.lib,           late timing model of the block at each corner,
   _TT_late.lib, _FF_late.lib      func mode, one corner written in each session:
                                   each clock-to-output arc at its longest arrival,
                                   for setup
   cdeq_top_SS_early.lib,          early timing model at each corner: the same
   _TT_early.lib, _FF_early.lib    model with each clock-to-output arc at its
                                   shortest arrival, for hold
   cdeq_top_SS.spread.tsv,         each output's spread between its longest and
   _TT.spread.tsv, _FF.spread.tsv  shortest clock-to-output arrival
   cdeq_part_*_early.lib,          the partition's early and late models, by which
   cdeq_part_*_late.lib            the top alone is timed
   cdeq_top.v, cdeq_part.v         gate-level netlists of both levels
   cdeq_top.spef, cdeq_part.spef   extracted parasitics of both levels
   cdeq_top.func.sdc,              constraints of the block in both modes, and its
   cdeq_top.shift.sdc,             drivers, loads and port budgets
   cdeq_top.ports.sdc
   timing/                         timing reports of each level and flat (Section 11)
   ==============================  ==================================================

The block is not signed off. Section 13 lists what the final sign-off runs left open.

2 Outline and orientation
=========================

The block is a square of 312.12 um by 312.12 um, with its origin at the lower left
corner. The views describe it unrotated (R0), with north at the top. Samples enter on
the west edge and leave on the east edge, and the AXI4-Lite, clock, reset and scan
ports are on the south edge. The chip's sample sources should therefore lie to the
west of the block and its sample sinks to the east, in the block's placed
orientation.

The block is made of the four partitions and the hub, placed as in Table 2. Each
partition is a square of side S = 151.20 um with a quarter (side 75.60 um) notched out
at the corner that faces the block's centre. The channels between the partitions are
9.72 um wide, and the four notches and the channels form the hub, a square of side
160.92 um at the centre. The sizes are derived in Colac-CDEQ Specification,
Section 11.1.

.. table:: Table 2. Partition placement inside the block

   ==========  ===========  ==========  ====================
   Instance    Orientation  Corner      Origin (um)
   ==========  ===========  ==========  ====================
   u_part0     R0           south-west  (0, 0)
   u_part1     MY           south-east  (160.92, 0)
   u_part2     MX           north-west  (0, 160.92)
   u_part3     R180         north-east  (160.92, 160.92)
   ==========  ===========  ==========  ====================

3 Pins
======

The block has 275 signal pins. They are grouped by edge and layer in Table 3. The pin
order within a group and every port's meaning are given in Colac-CDEQ Interface,
Section 1.

.. table:: Table 3. Pins by edge and layer

   =====  =====  ====  =========================  =====================================
   Edge   Layer  Pins  Ports                      Placement
   =====  =====  ====  =========================  =====================================
   west   M4     43    ``in_*``                   0.192 um pitch, centred on the
                                                  block's east-west axis in the mouth
                                                  of the west channel
   east   M4     50    ``out_*``                  0.192 um pitch, centred on the
                                                  block's east-west axis in the mouth
                                                  of the east channel
   south  M7     182   ``s_axi_*``, clk,          two to each 0.570 um global-route
                       axi_aclk, rst_n,           column clear of the M7 straps,
                       axi_aresetn, scan_en,      within the hub's width, centred on
                       test_mode, scan_in,        the block's north-south axis
                       scan_out
   =====  =====  ====  =========================  =====================================

The west and east pins are 0.192 um long and 0.024 um wide, and the south pins
0.192 um long and 0.032 um wide, each reaching in from the die edge. The sample pins
stay in the channel mouths, because a west or east pin over a partition would need
M8, which the block's grid takes. The south pins lie over the two southern partitions,
between x = 75.60 um and x = 236.52 um, where the M7 supply straps are sparse. A track
counts as free when a wire on it keeps the wide-wire spacing to those straps. The pins
stand only in columns of the global router's 0.570 um tiles that no strap touches, two
to a column on the second free track from each side, because the router finds too
little M7 capacity in a touched column and jogs such a pin on the blocked M6. From west
to east the south row holds scan_in,
scan_en, test_mode, rst_n, axi_aresetn, the write address and write data channels,
clk and axi_aclk, the write response, read address and read data channels, and
scan_out. The pin spans are given in Table 4, from the top's floorplan step (run
top_pins_01).

.. table:: Table 4. Pin spans

   =====  ==========  ==========
   Edge   From (um)   To (um)
   =====  ==========  ==========
   west   y = 152.03  y = 160.09
   east   y = 151.36  y = 160.76
   south  x = 80.27   x = 231.50
   =====  ==========  ==========

The input port registers sit at the outer end of the west channel beside their pins,
and the output port registers at the outer end of the east one. The AXI slave, the
register block and the copy engine have their registers in a band along the hub's
south side. rst_n is registered at its port, and axi_aresetn is taken directly by the
AXI slave's flops (Section 6).

4 Supply
========

The block has one supply, VDD and VSS, at 0.63 V at the SS corner. It is fed only
through the 36 bumps of Table 5, at 50 um pitch in both directions, VDD and VSS
alternating in both directions, so that each rail has 18 bumps.
Each bump has a 16 um square footprint on M9, centred on the listed point, and lands
on three M9 straps of its own net. The footprints over those straps are the block's
supply pins. The bump map is the committed table flow/bumps.csv.

.. table:: Table 5. Bump map, net at each bump centre (um)

   ========  ========  ========  ========  ========  ========  ========
   y \\ x    31.06     81.06     131.06    181.06    231.06    281.06
   ========  ========  ========  ========  ========  ========  ========
   281.06    VSS B50   VDD B51   VSS B52   VDD B53   VSS B54   VDD B55
   231.06    VDD B40   VSS B41   VDD B42   VSS B43   VDD B44   VSS B45
   181.06    VSS B30   VDD B31   VSS B32   VDD B33   VSS B34   VDD B35
   131.06    VDD B20   VSS B21   VDD B22   VSS B23   VDD B24   VSS B25
   81.06     VSS B10   VDD B11   VSS B12   VDD B13   VSS B14   VDD B15
   31.06     VDD B00   VSS B01   VDD B02   VSS B03   VDD B04   VSS B05
   ========  ========  ========  ========  ========  ========  ========

The grid inside the block uses M1 and M2 rails, M5 and M6 straps in the partitions
and the hub, M7 straps over the whole block, and M8 and M9 straps at eight pairs for
each bump pitch. Its widths and pitches are listed in Colac-CDEQ Specification,
Table 18. The chip must not run supply straps of its own over the block, because the
block's abstract blocks every layer over the die (Section 10).

Peak power is measured by sign-off at the SS corner, with the activity of the
bench's sustained workload run: full-scale random 16QAM through the largest-dispersion
profile with all four partitions busy. The SRAMs are counted at the kit Liberty's
power plus the specification's 1.2 mW for each 32x46, 2.0 mW for each 128x64 or
64x64 and 1.5 mW for each 256x32 memory, so the memories' share is pessimistic. The
latest figures are given in Table 6, each with its run. They come from the one-command
run clean_08 (both sign-off runs and checks/ir_sum.py on them).

.. table:: Table 6. Power and static IR drop at peak load, SS corner, 0.63 V

   ==================================================  ==============  =======================
   Quantity                                            Figure          Run
   ==================================================  ==============  =======================
   block power at peak workload (mW)                   347.2           clean_08
   one partition at peak workload (mW)                 80.1            clean_08
   current in each rail (A)                            0.551           clean_08
   top drop on VDD, share 2.0% (%)                     0.985           clean_08
   top drop on VSS, share 2.0% (%)                     1.126           clean_08
   partition drop on VDD, share 0.4% (%)               0.329           clean_08
   partition drop on VSS, share 0.4% (%)               0.376           clean_08
   both levels at 1.25 times peak power, limit 3% (%)  1.88            clean_08, ir_sum
   ==================================================  ==============  =======================

The drop limit of 3% per rail at 1.25 times peak power is 2.4% at peak power, because
static drop is linear in current. The levels share it as 2.0% in the top and 0.4% in
the partition, since their drops add. The chip's own drop up to the bumps is outside
this budget.

5 Clocks
========

The block has two clock ports, listed in Table 7. Both are driven from the chip's
clock divider. axi_aclk is clk divided by two, and the two clocks are timed together
as related synchronous clocks, so no synchronizer sits between their domains.

.. table:: Table 7. Clocks

   ========  ========  ========  ===========  ==========  ================================
   Clock     Port      Func      Scan shift   Waveform    Domain
   ========  ========  ========  ===========  ==========  ================================
   clk       clk       941 ps    10 ns        0, 470.5    samples, datapath, core
                                                          registers, partitions
   axi_aclk  axi_aclk  1,882 ps  10 ns        0, 941      AXI4-Lite slave and its half of
                                                          the cross-domain handshake
   ========  ========  ========  ===========  ==========  ================================

At the block's pins, every rising edge of axi_aclk must coincide with a rising edge of
clk, and its falling edge with the next rising edge of clk. The constraints create
both clocks at their ports with the same zero edge and no source latency, so a transfer
between the domains is timed in one clk cycle. They hold no allowance for skew between
the two ports beyond the clock uncertainty of 28 ps for setup and 8 ps for hold, which
both clocks carry. Any skew that the chip's tree leaves between the two pins must be
taken from that uncertainty. In scan shift both ports run at 10 ns with aligned rising
edges.

Inside the block the core clock's tree starts with a delay chain, so that the top's
registers are clocked together with the partitions' registers, which sit behind the
partitions' own trees. The AXI clock's tree is small and gets a chain of buffers at
its root for the difference of the two clocks' mean register arrivals (24 buffers for
415.2 ps in run top_route_07), so the registers of both clocks are clocked together.
Each partition's clock pin has a leaf buffer of its own in the hub, at the corner of
its notch, so that the pin sees about 20 ps of slew at TT (run top_route_07); the
partitions' timing views give a clock-to-output that does not follow the slew at
that pin.
The core clock reaches the top's registers 525 ps after its pin at SS on average (run
clean_08). The chip's tree sees the mean insertion delays of Table 8, with the range
over every register and memory clock pin of the flat design, the partitions' included,
from the hand-off timing reports of the same run (build/handoff/timing/insertion.txt,
with the sign-off's derates).

.. table:: Table 8. Insertion delay, run clean_08

   ========  ======  ===========================  ==========================
   Clock     Corner  Mean at the top's registers  Range over every clock pin
   ========  ======  ===========================  ==========================
   clk       SS      525.4 ps                     431.4 to 669.8 ps
   clk       TT      397.6 ps                     322.8 to 505.8 ps
   clk       FF      326.2 ps                     262.1 to 414.5 ps
   axi_aclk  SS      555.2 ps                     502.7 to 681.0 ps
   axi_aclk  TT      415.7 ps                     377.0 to 520.2 ps
   axi_aclk  FF      338.7 ps                     307.9 to 429.7 ps
   ========  ======  ===========================  ==========================

The core clock's range covers 32,838 pins and the AXI clock's 126.

The port budgets of Section 9 count from the mean clock arrival at the block's
registers, not from the clock pin. They assume that the chip's registers that face the
block are clocked together with the block's registers, that is with the block's mean
insertion delay after the edge at the block's clock pin. The budget is then the time
that the chip may spend between such a register and the block's pin.

6 Resets
========

Each clock domain has its own active-low reset, listed in Table 9. The chip's reset
controller must assert and release each one on an edge of its own clock, because both
are synchronous inputs with a port budget. No reset synchronizer sits inside the
block, and no flip-flop has an asynchronous reset.

.. table:: Table 9. Resets

   ===========  ========  ==================  ==================  ==============================
   Port         Clock     Shortest pulse      Input delay (func)  Registered
   ===========  ========  ==================  ==================  ==============================
   rst_n        clk       two clk cycles      376 ps              at its pin on clk, and in the
                                                                  AXI slave on axi_aclk
   axi_aresetn  axi_aclk  one axi_aclk cycle  1,035 ps            no, the synchronous reset of
                                                                  the AXI slave's flops
   ===========  ========  ==================  ==================  ==============================

A core reset alone (rst_n) flushes the frames in flight, clears RUN, the tap bank
state, the copy engine, the BIST state and every core register, and keeps the SRAM
contents and the AXI slave. Output samples that are already past the reset front keep
leaving, with correct values, for at most 16 cycles after rst_n falls. After the reset,
out_valid stays low until software selects a profile and sets RUN again. While the
core is in reset, the AXI slave holds ready low for accesses to core resources and
serves its own registers. It computes those readies from rst_n as sampled at the same
axi_aclk edge as well as from its register of rst_n, so no ready for a core access
rises at an edge at which it sees the core reset.

An AXI reset alone (axi_aresetn) clears the AXI slave and the AXI-domain registers
and holds every AXI ready low. axi_aresetn is not registered at its pin. The AXI slave
takes it directly as the synchronous reset of its flops and of its SCRATCH clock-gate
enables, within the port's budget, and the clk domain sees it through the slave's
register of it. An AXI reset leaves the sample streams, the core registers, a profile
copy and a BIST untouched. A core access that the AXI slave has accepted and not yet
answered completes its register or memory operation but returns no response.

With both resets asserted, the effects of both add up. The datapath is flushed, the
core and AXI-domain registers return to their reset values, every AXI ready is low,
and the SRAM contents are kept. The
testbench starts every run this way, with both resets low for 24 clk cycles and
released together ahead of a rising edge that both clocks share. Each domain leaves
reset in time to take a transfer in the first cycle after its reset is released. A
core access presented during a core reset or in the first cycle after rst_n rises is
accepted once the AXI slave sees rst_n high, at the latency of Colac-CDEQ Interface,
Table 8, and answered OKAY. It never gets SLVERR.
The outcomes of each reset against a request in flight and in the first cycle after
it are given in Colac-CDEQ Interface, Sections 7.3 and 7.4.

7 Scan
======

The block has full scan with 28 chains. Every flip-flop is a scan
flop on a chain, and every clock gate takes scan_en as its test enable. The scan ports
are listed in Table 10.

.. table:: Table 10. Scan ports

   =========  ===  =====  =================================================
   Port       Dir  Width  Use
   =========  ===  =====  =================================================
   scan_en    in   1      shift enable, 1 while the chains shift
   test_mode  in   1      test mode, 1 in shift, 0 in functional mode
   scan_in    in   28     chain inputs
   scan_out   out  28     chain outputs
   =========  ===  =====  =================================================

The chains are listed in Table 11. The 24 partition chains pass through the top
unchanged, from the block's scan_in bit to the partition's scan_in pin and from the
partition's scan_out pin to the block's scan_out bit, with no top flop between them.
The top's four chains hold the clk flops first and then the axi_aclk flops. Top chain 3
passes from the clk flops to the axi_aclk flops through the lockup latch
scan_lockup_3, clocked by clk, which holds the bit for half a cycle. The chain lengths
come from the scan flush of the final netlists (Colac-CDEQ Specification, Table 22).

.. table:: Table 11. Scan chains

   =================  ====================  ==================  ======================
   Chains             Bits                  Flops per chain     Clock
   =================  ====================  ==================  ======================
   top 0 to 2         scan_in[0] to [2]     601 to 602          clk
   top 3              scan_in[3]            602,                clk, then axi_aclk
                                            plus one lockup     after scan_lockup_3
                                            latch
   partition p,       scan_in[4 + 6p + c]   1,269 to 1,270      clk
   chain c
   =================  ====================  ==================  ======================

The longest chain sets the shift length at 1,270 cycles, 12.7 us at the shift clock of
10 ns. The shift inputs carry the functional input budget of 376 ps against clk and
scan_out the output budget of 423 ps. The shift mode's constraints hold test_mode high
and leave scan_en free, so the paths from scan_en to the SE pins of the scan flops and
to the test enables of the clock gates are timed for setup and hold at every corner,
with the budget of Table 12 against the 10 ns shift clock. Functional mode holds scan_en
and test_mode low, so test_mode is held in both modes and its budget is not timed. In
functional mode the setup of scan_in and scan_out is not timed, because no flop captures
a scan input there and the tester reads scan_out only while shifting. Their hold is
timed in both modes. The scan isolation check (make scan-isolation) proves on the final
netlists that every load of a scan input is the SI pin of a flop whose scan enable is
low in functional mode, or a partition's scan input, and that every scan output comes
from a scan flop or a partition's scan output through buffers, inverters and lockup
latches only. Both clocks shift together with aligned edges. The scan flush simulation
proves each chain's order and length without delays, with the memories as black boxes.
The SRAMs are not on any chain and are tested by the memory BIST.

8 Memory BIST
=============

Every one of the 36 SRAMs has its own March C- engine, and one AXI4-Lite write starts
all of them. The registers used are at the addresses of Colac-CDEQ Interface,
Section 4. A BIST is run in these steps:

1. Clear RUN (write 0 to CTRL at 0x0100) and wait until STATUS (0x0104) reads
   drained = 1 (bit 1) and busy = 0 (bit 2).
2. Write 1 to BIST_CTRL (0x0120). The write ends with SLVERR unless RUN is clear, the
   datapath is drained, busy is clear and no BIST runs.
3. Poll STATUS until bist_done (bit 9) is set, 2,562 clk cycles after s_axi_bvalid of
   the BIST_CTRL write rises. The profile memories' engines set that length, while each
   partition's BIST ends 772 cycles after its start.
4. Read bist_pass (STATUS bit 10), and the fail bits in BIST_FAIL_PART (0x0124, bit
   8p + s for SRAM s of partition p) and BIST_FAIL_TOP (0x0128, bit s for profile
   memory s).
5. Reload the coefficient memories through the partition windows, and the profiles
   through the profile windows, then select a profile and set RUN. A BIST start
   clears bank_valid, and every SRAM's contents are undefined after it.

While a BIST runs, PROFILE_SELECT and every memory window access end with SLVERR. A
core reset stops the BIST and clears bist_busy and bist_done. The bench runs the BIST
on the final netlists once clean and once with a fault injected through the SRAM
model.

9 Latency and port budgets
==========================

The block's latency is fixed, because the timing-recovery loop downstream is tuned to
it. With a continuous input stream, each equalized sample leaves 568 cycles after the
cycle that presented its input sample, of which 192 cycles are the filter bank's delay
of 384 samples. One 128-sample frame passes every 64 cycles. With gaps in in_valid,
the first output cycle of each output frame still follows the last input cycle of its
input frame by a fixed number of cycles. The bench's workload run measures these
figures (Colac-CDEQ Specification, Section 10.1). Each exchange between the
partitions is designed for 4 cycles, and the exchange latency check reads 4 to 5
cycles each way in the final netlists, against a limit of 5 (Colac-CDEQ
Specification, Table 22).

The port budgets of functional mode are listed in Table 12. Shift mode keeps the same
budgets, and it times scan_en, which functional mode holds low (Section 7). Each input
is driven by a BUFx4_ASAP7_75t_R in the block's constraints, each output drives 10 fF,
and the minimum input and output delay is 0 ps. The chip must meet these budgets from
its registers, clocked as described in Section 5, to the block's pins.

.. table:: Table 12. Port budgets, func mode

   ===========================  ========  ========  ==========================  ===========
   Ports                        Clock     Period    Outside the block           Inside
   ===========================  ========  ========  ==========================  ===========
   ``in_*``                     clk       941 ps    input delay 376 ps          537 ps
   ``out_*``                    clk       941 ps    output delay 423 ps         490 ps
   rst_n, scan_en, test_mode,   clk       941 ps    input delay 376 ps          537 ps
   scan_in
   scan_out                     clk       941 ps    output delay 423 ps         490 ps
   ``s_axi_*``                  axi_aclk  1,882 ps  input and output delay      819 ps
                                                    1,035 ps
   axi_aresetn                  axi_aclk  1,882 ps  input delay 1,035 ps        819 ps
   ===========================  ========  ========  ==========================  ===========

The AXI4-Lite slave serves one access at a time. With no other access or copy in the
way, an AXI-domain register answers in 2 axi_aclk cycles, a core register in 4, a
profile window in 6 and a partition memory window in 7 (Colac-CDEQ Interface,
Section 4.2).

10 Abstracts, layers and obstructions
=====================================

The block routes signals on M1 to M7 and uses M8 and M9 for its grid. The block's
abstract (cdeq_top.lef) is written with every occupied layer blocked over the whole
die, so the chip sees obstructions on M1 to M9 over the full 312.12 um square, pins on
M4 and M7 at the edges and the supply pins on M9. The chip must route no signal over
the block and should reach the pins from outside the die edge.

Inside the block, the partitions are placed from one abstract of their own, in four
orientations. Its obstructions cover M1 to M5 over the L only. The pin layers leave a
0.192 um strip free along their notch edge, M4 on the vertical edge and M5 on the
horizontal one, so that the hub reaches the pins from the notch, and nothing is
blocked in the notch. The top blocks M6 over each L itself, with a routing
obstruction placed before its grid, because the global router of the installed
OpenROAD closes the top routing layer (M7) over a block whose obstructions reach M6.
With M6 left out of the abstract, M7 keeps its capacity over the Ls and carries the
south pins' wires north to the hub. The partition abstract also holds an OVERLAP
obstruction describing the L, which no tool of the flow reads, because the kit's
technology LEF does not define that layer.

11 Timing reports
=================

The hand-off timing reports time each level alone and both levels flat, in both
modes, from the netlists and extractions of the final sign-off runs, with each level's
constraints (``make handoff-timing``, scripts/handoff_timing.tcl). Setup is reported
at SS and hold at SS, TT and FF, one corner loaded in each session. The top alone times
the partitions by their Liberty views, as sign-off does, and flat timing reads the
partition's extraction once for each of the four copies. Each report lists the worst
slack, the total negative slack and the failing endpoints of every clock group, then
the worst paths of each group, the clock latency at the registers and the parasitic
annotation. The latest worst slack of each scope, over both clock groups, is given in
Table 13, from ``make handoff`` on the netlists and extractions of the sign-off runs of
run clean_08.

.. table:: Table 13. Worst slack (ps)

   =====  =====  ========  =======  =======  =======
   Scope  Mode   Setup SS  Hold SS  Hold TT  Hold FF
   =====  =====  ========  =======  =======  =======
   part   func   +14.1     +13.8    +14.7    +9.8
   part   shift  +8,714.8  +13.8    +14.7    +9.8
   top    func   +7.6      +23.1    +16.2    +8.2
   top    shift  +4,837.0  +23.1    +16.2    +8.2
   flat   func   +7.6      +6.6     +5.7     +1.7
   flat   shift  +4,837.0  +6.6     +5.7     +1.7
   =====  =====  ========  =======  =======  =======

On the paths through the partitions' outputs (group part_outputs), the top alone, with
the partition's early view for hold, reads hold at +39.6, +21.5 and +10.3 ps at SS, TT
and FF, and flat timing +44.5, +24.2 and +11.3 ps. Setup there reads +110.1 ps in the top
alone and +103.9 ps flat.

Flat timing is the reference for the chip. The top alone leaves out the paths inside
the partitions, and its view of a partition's pins comes from a timing model. Note
that the port budgets count from the mean clock arrival over every register that the
session sees, so in flat timing the partitions' registers take part in that mean, and
the port paths do not read exactly as in the top alone. The block's own Liberty is
written in func mode only, from the clock constraints without the ports' driving
cells, because the model would otherwise count the driving cell of the clock port into
every arc. It has no shift-mode arcs. The model writer gives each clock-to-output arc
one table, at the longest arrival at the port. The late model at each corner
(cdeq_top_CORNER_late.lib) is that table as written, and the early model
(cdeq_top_CORNER_early.lib) has it lowered by each output's spread between its longest
and its shortest arrival (cdeq_top_CORNER.spread.tsv), so that it gives the shortest
arrival. A chip analysis reads the late model for setup and the early model for hold,
in OpenSTA with read_liberty -max and -min for the same corner. The partition's views
are written the same way (Colac-CDEQ Specification, Section 11.3), and the top's
reports read them so. The paths through the partitions' outputs form a group of their
own (part_outputs) in the top's and the flat reports, so that the two read the same
paths.

12 Estimates
============

Some figures rest on views that are not characterized for every corner, or on an
abstract, and are estimates. They are listed in Table 14.

.. table:: Table 14. Figures that are estimates

   ===============================  ==================================================
   Figure                           Reason
   ===============================  ==================================================
   slack of every path that starts  The kit's SRAM views have a typical corner only,
   or ends at an SRAM, at SS and    so the memories' own delays at SS and FF are the
   FF, in every scope               typical ones, with a 10% derate in place of the
                                    usual 5%.
   hold and setup of the top alone  The partitions are timed by their Liberty views,
                                    which are timing models of the routed partition.
                                    The flat reports time the same paths through the
                                    partitions' netlists.
   power of the SRAMs               The kit Liberty's typical SRAM power plus the
                                    specification's figures, which overstates the
                                    memories.
   static IR drop of the top        Sign-off joins each partition's pin straps in one
                                    node, so its figure at a partition is an average
                                    over the partition's pins (Colac-CDEQ
                                    Specification, Section 12.6).
   IR drop at the SRAMs             It rests on the SRAM power above, so it is
                                    pessimistic.
   top placement and macro overlap  Read with each partition's whole bounding box as
   in sign-off                      occupied (Section 13).
   top DRC over the partitions'     Drawn without the memories' pins, so the via pads
   memories                         on those pins read as M4 markers (Section 13).
   ===============================  ==================================================

13 Sign-off status and known limits
===================================

The block is not signed off. The rows of the sign-off's pending list whose reason
starts with 'tool:' are faults of the sign-off tooling, each with a check of the
project standing in. They are listed in Table 15.

.. table:: Table 15. Tool rows and the checks that stand in

   ========================  =========================================  =======================================
   Pending item              What the tool does                         Check that stands in
   ========================  =========================================  =======================================
   cdeq_top:placement:legal  takes each partition's whole bounding box  scripts/check_top_placement.tcl: the
                             as occupied, because the kit's technology  top's placement is legal with the
                             LEF has no OVERLAP layer, so the hub's     partitions as cover cells and no cell
                             cells and taps in the four notches read    lies in any L. It fails on a copy with
                             as overlaps                                a hub cell moved into an L.
   cdeq_top:macros:overlap   reads the same bounding boxes as overlaps  scripts/check_top_placement.tcl, as
                             between the partitions and the hub's       above
                             cells and memories
   cdeq_top:drc:rule/M4.W.3  draws the top's own memories as their LEF  scripts/check_nested_pins.py: every
   cdeq_top:drc:rule/M4.S.2  pins, but the memories inside the          marker of a failing rule lies on an M4
                             partition as empty cells, so the           pin of a memory inside a partition.
                             partition's via pads on their M4 pins      It fails on a marker placed in the
                             read as width and spacing markers          hub.
   ========================  =========================================  =======================================

The other open items are the rows of signoff/pending, each with its figure, from the
top's full sign-off in run clean_08 (verdict SIGNOFF OPEN with only the 'tool:' groups
open). The clock-pin slew at TT is met (41.1 ps against 60 ps). Hold at FF is met by
+8.2 ps in the top alone and by +1.7 ps flat.

These limits are known besides the open items:

- Every SRAM view has a typical corner only, so the slack on SRAM paths at SS and FF is
  an estimate (Section 12).
- The sign-off command does not judge flat timing, the block's Liberty against its
  layout, or whether the levels' budgets match. The flat reports of Section 11 cover
  the first, and are the figures to use for the chip.
- The port budgets count from the mean clock arrival at the block's registers, so the
  chip must clock its facing registers as described in Section 5.
- The block's Liberty covers func mode only. Scan shift is timed in the hand-off
  reports, not in the model.
- A hold check that reads a late model, or a setup check that reads an early model,
  is optimistic by up to the output's spread (Section 11). The block's own sign-off
  reads the partition's late model at SS and its early models at TT and FF, one model
  a corner, so its hold at SS on the partitions' outputs is read at their longest
  arrival. The hand-off reports read both.
- The scan flush simulation runs without delays and with the memories as black boxes,
  so it proves the chains' order and length, not their timing.
