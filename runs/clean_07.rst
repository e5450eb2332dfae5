.. ---------------------------------------------------------------------------
.. clean_07.rst: make signoff from a clean checkout, release 1.3
.. ---------------------------------------------------------------------------

==================================================
Run clean_07: make signoff from a clean checkout
==================================================

A fresh clone of commit f548a13, with an empty build folder, ran
``make -j 2 signoff``, the README's command, once, from 12:44 on
2026-12-23, untouched to 15:18, and ended with exit status 0. Against run
clean_06 the flow differs in three places: the top's clock tree orders the
port registers' leaf buffers by name (commit 46c388f), the placement
mirrors cells in a single-threaded session of its own (commit f548a13, both
from run repeat_01), and each level's timing view is written as an early
and a late model at every corner (commit 46c388f). An earlier start on
commit 46c388f was stopped at the partition's routing, when its placement
database came out other than clean_06's. The sign-off runs of the top's DRC
on four other draws of windows ran beside the hand-off (see
runs/top_drc_seeds.rst).

1 Partition
===========

.. table:: Table 1. Partition stages of run clean_07

   ===================  ==========  ==========================================
   Stage                Ended       Result (flow's timing: setup / hold)
   ===================  ==========  ==========================================
   synthesis            12:44       49,141 cells, as run synth_01
   placement            12:48       mirroring in its own session
   clock tree           12:50
   routing              13:17       0 violations
   ECO, two rounds      13:49       +14.1 ps, hold +3.8 ps before, +9.8 ps
                                    after
   final, GDS, views    13:53       early and late views at SS, TT and FF
   sign-off             14:18       SIGNOFF PASS
   ===================  ==========  ==========================================

The placement differs from runs clean_03 to clean_06 in the orientation of
8 inverters (run repeat_01), and every later stage follows from it. The
sign-off, with four jobs::

    SIGNOFF PASS cdeq_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Setup +14.1 ps at SS; hold +13.7 / +14.8 / +9.8 ps at SS / TT / FF in func
and shift; clock-pin slew 34.4 ps; port skew 14.1 ps; IR drop 0.329% (VDD,
2.07 mV) and 0.376% (VSS, 2.37 mV); 80.08 mW; 53,586 placed cells; mutants
96.7% (control 90.0%).

2 Top
=====

.. table:: Table 2. Top stages of run clean_07

   ======================  ==========  ========================================
   Stage                   Ended       Result (flow's timing: setup / hold)
   ======================  ==========  ========================================
   floorplan               13:19       after the partition's routing views
   placement               13:22
   clock tree              13:24
   routing                 13:46       0 violations; -6.6 ps / -6.5 ps
   ECO, three rounds       14:44       381, 70 and 14 nets routed
   final, GDS              14:46       1 slew driver and 38 port path cells
                                       to SLVT
   sign-off                15:05       SIGNOFF OPEN, only 'tool:' groups
   ======================  ==========  ========================================

The ECO stage::

    eco: round 1 judges route.odb: setup -6.6 ps at SS, hold -6.5 ps at the worst corner, 2 slew violations
    eco: route routing (381 nets without wires) ended with 0 violations in 23 minutes
    eco: round 2 judges eco_round1.odb: setup 6.9 ps at SS, hold 5.9 ps at the worst corner, 1 slew violations
    eco: route routing (70 nets without wires) ended with 0 violations in 11 minutes
    eco: round 3 judges eco_round2.odb: setup 6.9 ps at SS, hold 9.6 ps at the worst corner, 1 slew violations
    eco: route routing (14 nets without wires) ended with 0 violations in 10 minutes
    eco: round 4 judges eco_round3.odb: setup 6.9 ps at SS, hold 10.2 ps at the worst corner, 1 slew violations
    eco: violators left at the judgement of round 4; eco_round3.odb stands as eco.odb and the sign-off judges it

The sign-off, with 12 jobs, took 19 minutes::

    SIGNOFF OPEN cdeq_top (not signed off): 27 passed; open: placement, macros, drc; not applicable: frozen, antenna, rebuilt, faults

Setup +6.9 ps at SS, output budgets +24.2 ps; hold +14.0 / +15.9 / +10.2 ps
at SS / TT / FF; clock-pin slew 48.5 ps at TT (profile_wdata[16]); port
skew 11.0 ps (clk) and 69.1 ps (axi_aclk, limit 94.1 ps); IR drop 0.984%
(VDD, 6.20 mV) and 1.126% (VSS, 7.09 mV) against 2.0%; 347.2 mW; 15,122
placed cells. The open groups are the three 'tool:' groups of
signoff/pending: 1,171 placement overlaps, 87,238 macro overlaps, and 2,916
M4.W.3 plus 20 M4.S.2 markers, all on pins of the memories inside the
partitions (check_nested_pins: 2,936 of 2,936). The DRC deck ran on 205 of
the 1,024 windows.

3 Checks
========

::

    flat_timing: func SS setup worst slack 6.9 ps
    flat_timing: func FF hold worst slack 6.1 ps
    flat_timing: shift SS setup worst slack 4744.5 ps
    flat_timing: shift FF hold worst slack 5.6 ps
    ir_sum: PASS VDD 1.88%, VSS 1.88% at 1.25 x peak power (partition 0.38% + top 1.13% at peak), limit 3% per rail
    utilization: PASS 53.3% over the L
    slvt: PASS partition 9.1% (5097 of 55862), top 4.8% (936 of 19480), limit 32%
    exchange_latency: PASS forward 4 to 5 cycles, inverse 4 to 5 cycles, limit 5
    SCAN FLUSH PASS         (6 and 28 chains)
    SCAN ISOLATION PASS     (both levels)
    check_top_placement: PASS
    check_floorplan: PASS   (both levels)
    nested_pins: PASS 2936 markers of rules M4.S.2, M4.W.3, each on a pin of a memory inside a partition

Every fault case failed as it should.

4 Hand-off
==========

``make handoff`` wrote the top's abstract, its early and late views at SS,
TT and FF with the spreads, the partition's, both levels' GDS, netlists,
extractions and constraints, the timing reports of each level and flat,
and the drop maps. Worst slack of the hand-off reports
(build/handoff/timing/summary.txt), over both clocks; the top alone reads
the partition's late view for setup and its early view for hold::

    part  func   setup SS  +14.1   hold SS +13.8   TT +14.7   FF +9.8
    part  shift  setup SS  +9073.1 hold SS +14.4   TT +15.2   FF +10.1
    top   func   setup SS  +6.9    hold SS +14.0   TT +15.9   FF +10.2
    top   shift  setup SS  +4744.5 hold SS +20.7   TT +17.5   FF +10.2
    flat  func   setup SS  +6.9    hold SS +4.8    TT +8.2    FF +6.1
    flat  shift  setup SS  +4744.5 hold SS +8.0    TT +8.3    FF +5.6

Paths through the partitions' outputs (group part_outputs)::

    top   func   setup SS  +67.2   hold SS +43.4   TT +22.1   FF +10.5
    flat  func   setup SS  +60.8   hold SS +47.9   TT +24.5   FF +11.6

The top alone with the early view reads hold on those paths 4.5 ps worse
than flat timing at SS, 2.4 ps at TT and 1.1 ps at FF, and setup 6.4 ps
better at SS. Every scope, mode and corner is met. Insertion delay over
every register and memory clock pin of the flat design
(build/handoff/timing/insertion.txt)::

    clk       SS  32,828 pins  429.1 to 667.7 ps
    clk       TT  32,828 pins  321.2 to 504.3 ps
    clk       FF  32,828 pins  261.8 to 412.9 ps
    axi_aclk  SS     126 pins  505.3 to 667.0 ps
    axi_aclk  TT     126 pins  381.7 to 510.5 ps
    axi_aclk  FF     126 pins  313.7 to 422.6 ps

5 Checksums
===========

``make checksums``, the command's last step, wrote the MD5 of every stage's
output. The GDS files and extractions carry the time they were written, so
they are given here as scripts/stage_checksums.sh now sums them, without
their time stamps and *DATE lines (first eight digits)::

    81327983  part/synth.v
    f905915d  part/floorplan.odb
    ad400e41  part/pdn.odb
    87fb34dc  part/place.odb
    85180045  part/cts.odb
    13f6040d  part/route.odb
    eb4f599c  part/route_views/cdeq_part_SS_early.lib
    e6bd16e3  part/route_views/cdeq_part_SS_late.lib
    a88abe76  part/route_views/cdeq_part_TT_early.lib
    c3935b92  part/route_views/cdeq_part_TT_late.lib
    dcd3d1c4  part/route_views/cdeq_part_FF_early.lib
    8fda3419  part/route_views/cdeq_part_FF_late.lib
    7ac15072  part/route.spef
    e83d14c3  part/eco.odb
    e83d14c3  part/final.odb
    1b841aa8  part/final.spef
    5b9b67b6  part/final.v
    688e84bd  part/final.def
    7df49eb7  part/final.gds
    46f54e91  part/cdeq_part.lef
    c76eb357  part/cdeq_part_SS_early.lib
    4dc22ef1  part/cdeq_part_SS_late.lib
    235bb988  part/cdeq_part_TT_early.lib
    d4d1a26e  part/cdeq_part_TT_late.lib
    b34f6c07  part/cdeq_part_FF_early.lib
    a39acdf7  part/cdeq_part_FF_late.lib
    5918a1ec  top/synth.v
    fb18e86e  top/floorplan.odb
    41b3eb75  top/pdn.odb
    7c1fd995  top/place.odb
    65f8557c  top/cts.odb
    07f8d1ac  top/route.odb
    5f74c4ac  top/route.spef
    a4b6b370  top/eco.odb
    994431c6  top/final.odb
    e3561588  top/final.spef
    bc425948  top/final.v
    d2beb198  top/final.def
    1514e0fb  top/final.gds

6 Second run, clean_07b
=======================

A second fresh clone of commit f548a13 (build folder
/var/cache/cdeq/clean_build_07b) took the partition's databases of run
clean_07 through its routing stage and its routing views, and make built
the rest: the partition's ECO, final stage, views and GDS, and the whole top
from synthesis to GDS (make -o for the partition's stages through routing,
14:37 to 16:56). Its top routing stage was killed once by the kernel for
memory, beside clean_07's sign-off, and was started again from its clock
tree database. scripts/stage_checksums.sh gave the same 39 lines for both
build folders: every database, view, netlist, extraction and GDS of both
levels is equal. The top's ECO judged and repaired the same counts in each
round (154 endpoint buffers at FF in round 1, 381, 70 and 14 nets routed).
