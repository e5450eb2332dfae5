.. ---------------------------------------------------------------------------
.. clean_01.rst: make signoff from a clean checkout, in one command
.. ---------------------------------------------------------------------------

=====================================================
Run clean_01: make signoff from a clean checkout
=====================================================

A fresh clone of commit 48287d9, with an empty build folder, ran
``make -j 2 signoff``, the README's command, once, from 03:58 on
2026-12-22 (log lines below as the command printed them). The routing and
ECO stages ran at 12 threads, the other stages at 4 and the sign-off runs
with 8 jobs.

1 Partition
===========

.. table:: Table 1. Partition stages of run clean_01

   ===================  ==========  ==========================================
   Stage                Ended       Result (flow's timing: setup / hold)
   ===================  ==========  ==========================================
   synthesis            04:00       49,141 cells, as run synth_01
   floorplan, grid      04:01
   placement            04:05
   clock tree           04:09
   routing              05:22       +14.1 / -2.4 ps (two corners in a session)
   ECO, one round       06:06       +14.1 ps, hold +13.7 / +14.8 / +9.8 ps
   final, GDS, views    06:13
   sign-off             06:50       SIGNOFF PASS
   ===================  ==========  ==========================================

Detailed routing took 63 minutes (part_route_05: 101 minutes at eight
threads) and repeated run part_route_05's violations pass by pass (13,744,
1,634, 974, 43, 37, 37, then 21 for six passes, 2 for three, and 0), and
its timing (setup +14.1 ps, hold -2.4 ps). The ECO stage's single round::

    eco: SS setup 14.1 ps, hold 3.8 ps, 3 slew violations
    eco: TT setup 251.4 ps, hold 5.7 ps, 0 slew violations
    eco: FF setup 300.9 ps, hold 4.4 ps, 0 slew violations
    eco: 5 new and 0 moved or resized cells, 0 masters changed, 10 nets to route again     (SS)
    eco: 24 new and 0 moved or resized cells, 0 masters changed, 46 nets to route again    (FF)
    eco: routing pass 0 (rip-up mode 3), 127 violations
    eco: routing pass 1 (rip-up mode 0), 32 violations
    eco: routing pass 2 (rip-up mode 0), 2 violations
    eco: routing pass 5 (rip-up mode 0), 0 violations
    eco: route routing (56 nets without wires) ended with 0 violations in 37 minutes
    eco: round 2 judges eco_round1.odb: setup 14.1 ps at SS, hold 9.8 ps at the worst corner, 0 slew violations
    eco: eco_round1.odb has nothing left to repair and stands as eco.odb

The route ran beside the top's routing stage (24 threads on 15 cores); pass 1
had more than the router's threshold of violations and swept the die again
(16 minutes). The partition's sign-off::

    SIGNOFF PASS cdeq_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Setup +14.1 ps at SS, hold +13.7 / +14.8 / +9.8 ps at SS / TT / FF (func
and shift alike), clock-pin slew 34.4 ps, port skew 14.1 ps, IR drop
0.376% (worst rail), 80.1 mW, 53,590 placed cells, coverage 99.7% / 98.0%,
mutants 96.7% / 90.0%.

The partition picture (runs/part_final.png) is drawn from this run's final
database.

2 Top
=====

.. table:: Table 2. Top stages of run clean_01

   ======================  ==========  ========================================
   Stage                   Ended       Result (flow's timing: setup / hold)
   ======================  ==========  ========================================
   synthesis               03:59       9,845 cells, as run synth_01
   floorplan, grid         05:29       after the partition's routing views
   placement               05:31
   clock tree              05:35
   routing                 06:51       +1.3 / -4.8 ps, 0 violations
   ECO round 1             07:58       345 nets routed in 62 minutes
   ECO round 2             (cut)       42 nets, still routing at the stop
   ======================  ==========  ========================================

Global routing ended without overflow; detailed routing took 72 minutes
beside the partition's ECO and sign-off (6,720, 1,247, 938, 17, 2, 2 and 0
violations by pass). The ECO stage's lines::

    eco: SS setup -2.5 ps, hold 7.7 ps, 1 slew violations
    eco: TT setup 117.5 ps, hold 5.0 ps, 0 slew violations
    eco: FF setup 186.1 ps, hold -4.8 ps, 0 slew violations
    eco: 5 new and 0 moved or resized cells, 5 masters changed, 8 nets to route again      (SS)
    eco: 7 new and 0 moved or resized cells, 0 masters changed, 14 nets to route again     (TT)
    eco: 157 new and 0 moved or resized cells, 0 masters changed, 310 nets to route again  (FF)
    eco: routing pass 0 (rip-up mode 3), 436 violations
    eco: routing pass 1 (rip-up mode 0), 118 violations
    eco: routing pass 2 (rip-up mode 0), 0 violations
    eco: route routing (345 nets without wires) ended with 0 violations in 62 minutes
    eco: SS setup 6.3 ps, hold -13.0 ps, 0 slew violations
    eco: TT setup 127.2 ps, hold -19.3 ps, 0 slew violations
    eco: FF setup 193.5 ps, hold -22.7 ps, 0 slew violations
    eco: 21 new and 0 moved or resized cells, 0 masters changed, 42 nets to route again    (FF)
    eco: routing pass 0 (rip-up mode 3), 138 violations

Pass 0 took 20 minutes and pass 1, with 436 violations over the router's
threshold of 100, swept the die again in 33 minutes: for this round the
stepped route took as long at 12 threads as the stock schedule at 8 (64
minutes, run top_eco_07). It gains only where the first pass leaves fewer
than 100 violations (run eco_steps_01 and the partition's round above).

3 The scan hop into ix_in_re[9]
===============================

Round 2 missed at one endpoint, the scan input of ix_in_re[9], as in runs
top_eco_06 and top_eco_07. The stage's log gives the cause. Round 1's slew
repair at SS inserted a buffer on net _01788_, which drives that scan input
and a data cell, and moved the data cell (_10506_) behind it. The TT and FF
repair sessions of the same round read the extraction of the routed
database, written before the split; its reader warns that _10506_ is no
longer on _01788_ (STA-1651) and keeps the net's long wire to it, so the
scan hop still looked slow enough: the TT and FF repairs ended with every
endpoint at +10.4 and +10.1 ps or more. Routed again, the split net is
short, and the hop misses by -13.0 / -19.3 / -22.7 ps at SS / TT / FF, over
30 ps below what the FF repair saw; round 2 repairs it, at
the cost of a second detailed route. The stage is not changed in this run.

4 Where the run ended
=====================

The session ended while round 2 was routing, which ended the run: the top's
final stage, its GDS and sign-off, flat timing, the checks after the
sign-off runs and ``make handoff`` were not reached. From the stage times,
the whole command takes about 6.5 hours here: 2.9 hours to the partition's
sign-off and to the top's routed database, about 2.2 hours for the top's two
ECO rounds, and about 1.3 hours for the top's final stage, sign-off, checks
and hand-off (from runs signoff_11 and top_final_07).
