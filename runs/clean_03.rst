.. ---------------------------------------------------------------------------
.. clean_03.rst: make signoff from a clean checkout, in one command
.. ---------------------------------------------------------------------------

===================================================
Run clean_03: make signoff from a clean checkout
===================================================

A fresh clone of commit 896883d, with an empty build folder, ran
``make -j 2 signoff``, the README's command, once, from 17:53 on
2026-12-22. At 19:50, while the top's ECO stage ran and before its final
stage began, the clone was moved forward to commit 267116b. Between the two
commits the flow changed only in the top's final stage (flow/finish.tcl and
flow/port_paths.tcl, section 3); every stage that had run or was running
reads the same scripts in both. The running make had already made the
content stamps of those two files, so they were written again with the new
content, and the build folder is what 267116b builds.

1 Partition
===========

.. table:: Table 1. Partition stages of run clean_03

   ===================  ==========  ==========================================
   Stage                Ended       Result (flow's timing: setup / hold)
   ===================  ==========  ==========================================
   synthesis            17:54       49,141 cells, as run synth_01
   clock tree           17:59
   routing              18:21       +12.1 / -1.6 ps, 0 violations
   ECO, two rounds      18:59       +12.1 ps, hold +14.8 / +14.9 / +10.0 ps
   final, GDS, views    19:02
   sign-off             19:29       SIGNOFF PASS
   ===================  ==========  ==========================================

The run did not repeat run clean_02 exactly at the same thread counts: the
placement's detailed placement ended 0.4 um of wire length apart (209,428.5
against 209,428.9 um), and routing and timing followed from there (13,807
violations after the first detailed routing pass against 13,744; setup
+12.1 ps against +14.1 ps). Detailed routing took 19 minutes. The ECO
stage::

    eco: round 1 judges route.odb: setup 12.1 ps at SS, hold 4.4 ps at the worst corner, 3 slew violations
    eco: 5 new and 0 moved or resized cells, 0 masters changed, 10 nets to route again      (SS)
    eco: route routing (10 nets without wires) ended with 0 violations in 16 minutes
    eco: round 2 judges eco_round1.odb: setup 12.1 ps at SS, hold -4.6 ps at the worst corner, 0 slew violations
    eco: 16 new and 0 moved or resized cells, 0 masters changed, 32 nets to route again     (FF)
    eco: route routing (32 nets without wires) ended with 0 violations in 15 minutes
    eco: round 3 judges eco_round2.odb: setup 12.1 ps at SS, hold 10.0 ps at the worst corner, 0 slew violations
    eco: eco_round2.odb has nothing left to repair and stands as eco.odb

In round 1 the FF hold of the routed database (+5.0 ps) was not under the
stage's 5 ps limit, so only SS repaired, and routing its 10 nets took FF
hold to -4.6 ps; round 2 repaired it. The sign-off, with four jobs, took 27
minutes::

    SIGNOFF PASS cdeq_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Setup +12.1 ps at SS; hold +14.8 / +14.9 / +10.0 ps at SS / TT / FF in func
and shift; clock-pin slew 34.4 ps; port skew 13.1 ps; IR drop 0.376% (worst
rail, 2.371 mV); 80.1 mW; 53,581 placed cells; coverage 99.7% / 98.0%;
mutants 96.7% / 90.0%.

2 Top
=====

.. table:: Table 2. Top stages of run clean_03

   ======================  ==========  ========================================
   Stage                   Ended       Result (flow's timing: setup / hold)
   ======================  ==========  ========================================
   floorplan               18:23       after the partition's routing views
   clock tree              18:27
   routing                 18:49       -4.0 / -2.2 ps, 0 violations
   ECO round 1             19:30       333 nets routed in 23 minutes
   ECO round 2             19:50       40 nets routed in 20 minutes
   ECO round 3             20:02       26 nets routed in 10 minutes
   final, GDS              20:04       1 slew driver and 111 port path cells to SLVT
   sign-off                20:19       SIGNOFF OPEN, only 'tool:' groups
   ======================  ==========  ========================================

Detailed routing took 20 minutes (6,426, 1,201, 958, 23, 2, 2, 0
violations). The ECO stage::

    eco: round 1 judges route.odb: setup -4.0 ps at SS, hold -2.1 ps at the worst corner, 4 slew violations
    eco: 9 new and 1 moved or resized cells, 4 masters changed, 18 nets to route again       (SS)
    eco: 29 nets changed earlier in the round take the placement estimate (20 of them dropped from the extraction)
    eco: 8 new and 0 moved or resized cells, 0 masters changed, 16 nets to route again       (TT)
    eco: 43 nets changed earlier in the round take the placement estimate (26 of them dropped from the extraction)
    eco: 140 new and 0 moved or resized cells, 0 masters changed, 280 nets to route again    (FF)
    eco: route routing (333 nets without wires) ended with 0 violations in 23 minutes
    eco: round 2 judges eco_round1.odb: setup 7.3 ps at SS, hold -1.5 ps at the worst corner, 1 slew violations
    eco: 0 new and 0 moved or resized cells, 0 masters changed, 0 nets to route again        (SS)
    eco: 8 new and 0 moved or resized cells, 0 masters changed, 16 nets to route again       (FF)
    eco: route routing (40 nets without wires) ended with 0 violations in 20 minutes
    eco: round 3 judges eco_round2.odb: setup 7.0 ps at SS, hold 0.2 ps at the worst corner, 1 slew violations
    eco: 2 new and 0 moved or resized cells, 0 masters changed, 3 nets to route again        (SS)
    eco: 4 new and 0 moved or resized cells, 0 masters changed, 8 nets to route again        (FF)
    eco: route routing (26 nets without wires) ended with 0 violations in 10 minutes
    eco: round 4 judges eco_round3.odb: setup 7.5 ps at SS, hold 0.4 ps at the worst corner, 1 slew violations
    eco: violators left after 3 rounds; eco_round3.odb stands as eco.odb and the sign-off judges it

Round 2's incremental global route ended with GRT-0115, a warning, where
run clean_02 stopped (commit 896883d). The stale-net rule held the scan hop
into ix_in_re[9], which had needed a round of its own in run clean_01. The
stage ended after its three rounds with setup met, hold at +0.4 ps at FF,
above 0 but under its own 5 ps limit, and one slew violation that no round
repaired (section 3).

3 The last slew violation
=========================

The ECO's slew repair is repair_design, which reads no extraction
(EST-0027, 'no estimated parasitics'). In round 2 the SS session found 4
slew violations in its own view, changed nothing, and the extraction still
had one: input117, the BUFx2 (LVT) buffer of scan_in[10] at the hub's south
side, drove its wire to u_part1's scan_in[0] at 333.6 ps against the 320 ps
limit at SS. Commit 267116b makes the top's final stage swap each driver
still over its slew limit on the extraction to the SLVT flavour of its
footprint, which needs no new routing. Tried first on this run's
eco_round1.odb with one and with two corners loaded: 1 swapped, 0 left, and
hold on that hop +251 ps (SS alone). In the run's final stage::

    port_paths: 111 cells swapped to SLVT; worst output port out_i0[4] at 35.9 ps alone at SS
    port_paths: slew at input117/Y: input117 BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_SL
    port_paths: 1 slew drivers swapped to SLVT; 0 slew violations left

4 Sign-off
==========

The top's sign-off, with 12 jobs, took 16 minutes::

    SIGNOFF OPEN cdeq_top (not signed off): 27 passed; open: placement, macros, drc; not applicable: frozen, antenna, rebuilt, faults

Setup +8.8 ps at SS (u_forward_exchange.hub_im[37] to sum_im[12]); output
budgets +33.9 ps (out_i0[4]); hold +10.9 / +8.3 / +0.4 ps at SS / TT / FF
(u_config.rounded_re[0] SI at FF); clock-pin slew 45.3 ps at TT; port skew
10.7 ps (clk) and 70.3 ps (axi_aclk, limit 94.1 ps); IR drop 0.983% (VDD)
and 1.126% (VSS) against 2.0%; 347.2 mW; 14,999 placed cells; coverage
99.6% / 98.4%; mutants 96.7% / 90.0%. The open groups are the three
'tool:' groups of signoff/pending, tried again under signoff 1.6d: 1,178
placement overlaps and 87,069 macro overlaps from the partitions' whole
boxes, and 2,916 M4.W.3 and 20 M4.S.2 markers on the pins of the memories
inside the partitions. The DRC deck ran on 205 of the top's 1,024 windows.

5 Checks and hand-off
=====================

``make signoff`` then starts the flat timing, the scan flush and isolation
proof, the own checks, the floorplan and placement checks and their fault
cases in a make of their own. The flat timing reports depended on the
phony target signoff-top, which that make ran again, and with it
signoff-part: the partition's sign-off ran a second time from 20:22
(SIGNOFF PASS, the same figures), emptying its folder while ir_sum read it,
so ir_sum failed ('partition has no readable report'). The command was
stopped at 20:39, before the top's sign-off could start again; the
partition's second run was left to end (20:46). Commit 183656f makes the
flat timing reports depend on the two runs' report files. With it, the
checks and ``make handoff`` ran by make in the same build folder from
20:48, with exit status 0::

    flat_timing: func SS setup worst slack 8.8 ps
    flat_timing: func FF hold worst slack 0.4 ps
    flat_timing: shift SS setup worst slack 4713.7 ps
    flat_timing: shift FF hold worst slack 3.8 ps
    ir_sum: PASS VDD 1.88%, VSS 1.88% at 1.25 x peak power (partition 0.38% + top 1.13% at peak), limit 3% per rail
    OWN CHECKS PASS
    SCAN FLUSH PASS          (6 and 28 chains)
    SCAN ISOLATION PASS      (both levels)
    check_top_placement: PASS
    check_floorplan: PASS
    nested_pins: PASS 2936 markers of rules M4.S.2, M4.W.3, each on a pin of a memory inside a partition

Every fault case failed as it should. Own checks: utilization 53.3%, SLVT
9.1% (partition) and 5.2% (top), exchange latency 4 to 5 cycles each way.
``make handoff`` then built both levels' views, the timing reports of each
level and flat, and the drop maps, and ended at 21:00 (HANDOFF_EXIT 0). Its
worst slacks are doc/integration.rst Table 13: flat func setup +8.8 ps at
SS, hold +7.1 / +8.3 / +0.4 ps at SS / TT / FF, no failing endpoint in any
scope, mode or corner. The drop maps of both rails at both levels are
runs/ir_part_VDD.png, runs/ir_part_VSS.png, runs/ir_top_VDD.png and
runs/ir_top_VSS.png (scripts/ir_map.py): worst 2.07 mV (0.329%) on VDD at
FILLER_226_2608 (141.48, 61.83) um and 2.37 mV (0.376%) on VSS at
memory_clock_buffer_1 (9.88, 118.26) um in the partition; 6.20 mV (0.983%)
on VDD at the profile memory g_profile[1] (196.31, 116.21) um and 7.09 mV
(1.126%) on VSS at u_part1 (256.19, 76.12) um in the top. The layout
pictures runs/part_final.png and runs/top_final.png are drawn from this
run's final databases.

6 What is left
==============

The top's hold at FF is met by +0.4 ps alone and flat: the ECO stage's
three rounds ended under its own 5 ps limit. No single command has yet run
from a fresh clone through ``make handoff``: this one was stopped in its
checks and finished by a second make in its build folder. From its times,
such a run takes about 3 hours.
