.. ---------------------------------------------------------------------------
.. clean_05.rst: make signoff from a clean checkout, in one command
.. ---------------------------------------------------------------------------

===================================================
Run clean_05: make signoff from a clean checkout
===================================================

A fresh clone of commit 2ff94d4, with an empty build folder, ran
``make -j 2 signoff``, the README's command, once, from 22:07 on
2026-12-22, untouched to its end at 00:38. Against run clean_03 the flow
differs in the ECO stage only: each hold session first gives every endpoint
under the 5 ps limit on the extraction a buffer at its own pin (run
eco_patch_01). Both sign-off runs gave the verdicts that the closure aims
at; flat timing then missed hold at FF by 1.6 ps, so the command stopped
after its checks with exit status 2 and ``make handoff`` did not run.

1 Partition
===========

.. table:: Table 1. Partition stages of run clean_05

   ===================  ==========  ==========================================
   Stage                Ended       Result (flow's timing: setup / hold)
   ===================  ==========  ==========================================
   synthesis            22:08       49,141 cells, as run synth_01
   clock tree           22:13
   routing              22:35       0 violations
   ECO, two rounds      23:11       +12.1 ps, hold +14.7 / +12.5 / +5.8 ps
   final, GDS, views    23:14
   sign-off             23:40       SIGNOFF PASS
   ===================  ==========  ==========================================

The partition repeated run clean_03 exactly up to its routed database: the
synthesized netlist and the placed, clocked and routed databases have the
same content (MD5) in both runs, at the same thread counts. The ECO stage::

    eco: round 1 judges route.odb: setup 12.1 ps at SS, hold 4.4 ps at the worst corner, 3 slew violations
    eco: 5 new and 0 moved or resized cells, 0 masters changed, 10 nets to route again      (SS, 1 endpoint buffer)
    eco: route routing (10 nets without wires) ended with 0 violations in 15 minutes
    eco: round 2 judges eco_round1.odb: setup 12.1 ps at SS, hold -4.6 ps at the worst corner, 0 slew violations
    eco: 11 new and 0 moved or resized cells, 0 masters changed, 22 nets to route again     (FF, 1 endpoint buffer)
    eco: route routing (22 nets without wires) ended with 0 violations in 14 minutes
    eco: round 3 judges eco_round2.odb: setup 12.1 ps at SS, hold 5.8 ps at the worst corner, 0 slew violations
    eco: eco_round2.odb has nothing left to repair and stands as eco.odb

Round 2 added 11 cells where clean_03 added 16, and FF hold ended at
+5.8 ps where clean_03 ended at +10.0 ps. The sign-off, with four jobs,
took 26 minutes::

    SIGNOFF PASS cdeq_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Setup +12.1 ps at SS; hold +14.7 / +12.5 / +5.8 ps at SS / TT / FF in func
and shift; clock-pin slew 34.4 ps; port skew 13.1 ps; IR drop 0.329% (VDD,
2.07 mV) and 0.376% (VSS, 2.37 mV); 80.1 mW; 53,576 placed cells; mutants
96.7%.

2 Top
=====

.. table:: Table 2. Top stages of run clean_05

   ======================  ==========  ========================================
   Stage                   Ended       Result (flow's timing: setup / hold)
   ======================  ==========  ========================================
   floorplan               22:37       after the partition's routing views
   clock tree              22:41
   routing                 23:03       0 violations
   ECO, three rounds       00:14       137, 12 and 8 nets routed
   final, GDS              00:15       1 slew driver and 110 port path cells to SLVT
   sign-off                00:32       SIGNOFF OPEN, only 'tool:' groups
   ======================  ==========  ========================================

The top's synthesis, floorplan and placement repeated run clean_03 exactly
(same MD5). Its clock tree stage printed the same log, yet wrote a database
of the same size and other content, and detailed routing parted from track
assignment on (9,392 against 9,396 vertical wires; 6,441 against 6,426
violations after the first pass). The ECO stage::

    eco: round 1 judges route.odb: setup -3.8 ps at SS, hold -2.2 ps at the worst corner, 4 slew violations
    eco: 7 new and 1 moved or resized cells, 4 masters changed, 15 nets to route again      (SS)
    eco: 6 new and 0 moved or resized cells, 0 masters changed, 12 nets to route again      (TT)
    eco: 51 new and 0 moved or resized cells, 0 masters changed, 102 nets to route again    (FF)
    eco: route routing (137 nets without wires) ended with 0 violations in 22 minutes
    eco: round 2 judges eco_round1.odb: setup 4.4 ps at SS, hold 4.4 ps at the worst corner, 1 slew violations
    eco: 4 new and 0 moved or resized cells, 0 masters changed, 8 nets to route again       (FF, 4 endpoint buffers)
    eco: route routing (12 nets without wires) ended with 0 violations in 20 minutes
    eco: round 3 judges eco_round2.odb: setup 7.7 ps at SS, hold 4.9 ps at the worst corner, 1 slew violations
    eco: 4 new and 0 moved or resized cells, 0 masters changed, 8 nets to route again       (FF, 4 endpoint buffers)
    eco: route routing (8 nets without wires) ended with 0 violations in 11 minutes
    eco: round 4 judges eco_round3.odb: setup 7.5 ps at SS, hold 4.3 ps at the worst corner, 1 slew violations
    eco: violators left at the judgement of round 4; eco_round3.odb stands as eco.odb and the sign-off judges it

Each round's endpoint buffers raised the endpoints under 5 ps, and each
time another endpoint came out just under it, so the worst FF hold stayed
between +4.3 and +4.9 ps. The final stage swapped the same slew driver as
in clean_03 (input117, scan_in[10]'s buffer) and 110 port path cells. The
sign-off, with 12 jobs, took 17 minutes::

    SIGNOFF OPEN cdeq_top (not signed off): 27 passed; open: placement, macros, drc; not applicable: frozen, antenna, rebuilt, faults

Setup +8.5 ps at SS; hold +13.7 / +13.0 / +4.3 ps at SS / TT / FF (was
+0.4 ps at FF in clean_03); clock-pin slew 43.9 ps at TT; port skew
11.2 ps (clk) and 70.3 ps (axi_aclk, limit 94.1 ps); IR drop 0.983% (VDD,
6.20 mV) and 1.126% (VSS, 7.09 mV) against 2.0%; 347.2 mW; 14,901 placed
cells. The open groups are the three 'tool:' groups of signoff/pending:
1,177 placement overlaps, 86,954 macro overlaps, and 2,916 M4.W.3 plus 20
M4.S.2 markers, all on pins of the memories inside the partitions
(check_nested_pins: 2,936 of 2,936). The DRC deck ran on 205 of the
1,024 windows.

3 Checks
========

The checks after the two sign-off runs ran in a make of their own without
running either sign-off again (commit 183656f)::

    flat_timing: func SS setup worst slack 8.5 ps
    flat_timing: func FF hold worst slack -1.6 ps          FAIL
    flat_timing: shift SS setup worst slack 4740.2 ps
    flat_timing: shift FF hold worst slack -1.6 ps         FAIL
    ir_sum: PASS VDD 1.88%, VSS 1.88% at 1.25 x peak power (partition 0.38% + top 1.13% at peak), limit 3% per rail
    OWN CHECKS PASS         (utilization 53.2%, SLVT 9.1% and 5.2%, exchange latency 4 to 5 cycles)
    SCAN FLUSH PASS         (6 and 28 chains)
    SCAN ISOLATION PASS     (both levels)
    check_top_placement: PASS
    check_floorplan: PASS   (both levels)
    nested_pins: PASS 2936 markers of rules M4.S.2, M4.W.3, each on a pin of a memory inside a partition

Every fault case failed as it should. The flat misses are the paths from
the partitions' merge outputs into u_merger's mouth registers: mrg_q[0] of
u_part3 into mouth_q[36] at -1.6 ps, and nine more of that kind down to
-0.5 ps. The top alone reads the same path at +5.4 ps (timed again on the
sign-off's database and extraction): there the partition's FF view gives
its clock pin to mrg_q[0] as 219.3 ps, while flat timing has mrg_q[0] at
348.9 ps, 212.4 ps after the 136.5 ps at which the top's tree reaches that
pin, through the partition's own tree, flop, inverter and output buffer.
The cause of the 6.9 ps between view and flat was not traced. The ECO's
endpoint buffers stopped at the 5 ps limit, and the hold repair's 10 ps
margin did not hold on these paths; in clean_03 that repair had added 140
cells at FF in round 1 against 51 here, and flat FF hold was +0.4 ps.
Commit 15112ee sets the top's endpoint buffers to its 10 ps margin (run
eco_patch_02).

``make signoff`` ended with exit status 2 after the checks, so ``make
handoff`` did not run, and run clean_03 stays the source of the hand-off
and of Release 1.1.
