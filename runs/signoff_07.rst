.. ---------------------------------------------------------------------------
.. signoff_07.rst: top sign-off after round 1 of its ECO stage
.. ---------------------------------------------------------------------------

=====================================================
Run signoff_07: top after round 1 of its ECO stage
=====================================================

The full sign-off ran on the top of runs top_route_06 and top_eco_06 (flow
of commit e7482a4): its final database, netlist, extraction and GDS were
made by make from the database of the ECO stage's first round (the stage
had stopped in its second round, so that database stood in for eco.odb),
with the partition of run part_eco_05 merged in (signoff run
signoff/cdeq_top.toml -j 8, 52 minutes). Its verdict::

    SIGNOFF FAIL cdeq_top (not signed off): 22 passed; failed: routing, slack, electrical, record;
      open: placement, macros, drc, clocks; not applicable: frozen, antenna, rebuilt, faults

Routing, electrical and record failed only on pending rows that no longer
match anything, and on the recorded power: the top's routing has no short
and no rule violation (the 8 rail shorts and 2 M6 violations of signoff_06
are gone), every pin meets the slew limit at SS, and setup is met on every
path into a register. The recorded power (26.9 mW) came from run signoff_06,
which began before the partition's report existed; with the four partitions
counted the block draws 347.1 mW, and the figure was recorded again by a run
of the power check alone.

.. table:: Table 1. Top sign-off, signoff_06 and signoff_07

   ==============================  ==========================  ==========================
   Check                           signoff_06 (routed)         signoff_07 (ECO round 1)
   ==============================  ==========================  ==========================
   setup at SS, into registers     -14.1 ps (2 endpoints)      met
   output budget at SS             met                         -9.1 ps at out_q0[0]
   hold at SS / TT / FF            -12.5 / -8.6 / -14.6 ps     -8.8 / -16.5 / -19.8 ps
   hold endpoints missing at FF    82                          2
   signal slew at SS               7 pins over                 met
   clock-pin slew at TT            128.3 ps at 49 pins         110.3 ps at 10 pins
   port skew, clk / axi_aclk       not reached                 11.4 / 25.2 ps
   routing shorts and rules        8 and 2                     0 and 0
   IR drop VDD / VSS               0.930% / 0.986%             0.984% / 1.126%
   DRC markers judged              2,936 (M4)                  2,936 (M4, the same)
   LVS                             pass                        pass
   ==============================  ==========================  ==========================

The two hold endpoints are scan hops: ix_in_re[9] SI from
u_config.g_staging[1].word[1] QN, with no buffer between them and 36 ps of
clock skew at FF, and core_rdata[26] SI (-6.0 ps at FF). The ECO's hold
repair had left the first (RSZ-0064). The output budget miss at out_q0[0]
went unseen by the ECO's judgement, which read the extraction after the
ports' SDC (run top_eco_06). Round 2 of the stage addresses both.

The 10 clock pins over 60 ps are the AXI slave's and the register block's
(u_axi_slave.core_reset_seen first, at 110.3 ps). Their small trees, the AXI
clock's (94 registers) and the register capture clock's (47), end at level 3,
where the tree builder hangs up to 15 registers straight on a branch buffer.
Those buffers stand at the centre of each tree's registers, near the hub's
centre (153.3, 155.2 um), while the AXI slave sits by the south pins at
y = 77.5 um. On placement parasitics with M5 clock wires the pins read under
15 ps; routed, the 78 um leaf wires give 110 ps. The big tree of the core
clock no longer breaks the limit (ix_in_re[35] at 61.7 ps, from 128.3 ps).

The same macro tree drives the partitions' clock pins from leaf buffers some
40 um away, and reads 137 to 193 ps of slew at them at TT. The clock check
does not count the partitions' clock pins, and the partitions' views give
their insertion delay as one figure, independent of the input slew, so this
is not seen by the sign-off's timing of the top; flat timing times it
through the partitions' netlists (below).

IR drop rose slightly with the rails cut at the profile memories: 0.984% on
VDD at g_profile[1] (196.31, 116.21) um and 1.126% on VSS at u_part1 (256.19,
76.12) um, against the top's share of 2.0% (runs/ir_top_VDD.png and
runs/ir_top_VSS.png).

The DRC deck, on the same 205 of 1,024 windows, found only the M4.W.3 and
M4.S.2 markers of signoff_06, which lie on the pins of the memories inside
the partitions (run top_route_06, Section 3; scripts/check_nested_pins.py
passes on this run's markers). The placement and macro-overlap checks still
read the partitions' whole boxes as occupied (1,173 and 87,020 overlaps);
scripts/check_top_placement.tcl passes on this database.

Flat timing (scripts/flat_timing.tcl, runs signoff_05 and signoff_07) read
func SS setup -13.6 ps at out_q0[0], func FF hold -19.9 ps at ix_in_re[9]
SI, shift SS setup +4,722.1 ps and shift FF hold +9.3 ps. Inside the
partitions the worst flat hold at FF is +0.8 ps (u_part3, BIST write enable
into its overlap memory).

The scan flush of the top's 28 chains (32,865 scan flops and one lockup
latch) and the scan isolation proof pass on this netlist, and so do the project's own checks (make own-checks):
checks/ir_sum.py 1.88% per rail at 1.25 times peak power against 3%,
checks/slvt.py 9.1% and 4.6%, checks/exchange_latency.py 4 to 5 cycles,
checks/utilization.tcl 53.3%, checks/xprop.py, scripts/check_nested_pins.py
(2,936 markers, each on a pin of a memory inside a partition) and
scripts/check_top_placement.tcl, each with its fault case.
