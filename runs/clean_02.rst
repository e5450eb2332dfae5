.. ---------------------------------------------------------------------------
.. clean_02.rst: make signoff from a clean checkout, stopped in the top's ECO
.. ---------------------------------------------------------------------------

==========================================================================
Run clean_02: make signoff from a clean checkout, stopped in the top's ECO
==========================================================================

A fresh clone of commit 66a8fd3, with an empty build folder, ran
``make -j 2 signoff`` once, from 15:31 on 2026-12-22. It is the first run
with the ECO stage's stale-net rule (flow/stale_nets.tcl) and the pinned
per-stage thread counts (routing 14 threads in the partition and 11 in the
top, ECO 4 and 12, sign-off 4 and 12 jobs). The command ended with an error
at 17:12, in round 2 of the top's ECO stage; the partition's sign-off ran to
its end first.

1 Partition
===========

.. table:: Table 1. Partition stages of run clean_02

   ===================  ==========  ==========================================
   Stage                Ended       Result (flow's timing: setup / hold)
   ===================  ==========  ==========================================
   synthesis            15:32       49,141 cells, as run synth_01
   clock tree           15:36
   routing              16:07       +14.1 / -2.4 ps, 0 violations
   ECO, one round       16:41       +14.1 ps, hold +13.7 / +14.7 / +9.8 ps
   final, GDS, views    16:45
   sign-off             17:12       SIGNOFF PASS
   ===================  ==========  ==========================================

Detailed routing took 26 minutes at 14 threads (63 minutes at 12 threads
beside the top's routing in run clean_01) and repeated that run's
violations pass by pass (13,744, 1,634, 974, 43, 37, 37, 21 for six passes,
2, then 0). The ECO round's lines, with the stale-net rule's own::

    eco: 5 new and 0 moved or resized cells, 0 masters changed, 10 nets to route again      (SS)
    eco: 10 nets changed earlier in the round take the placement estimate (5 of them dropped from the extraction)
    eco: 20 new and 0 moved or resized cells, 0 masters changed, 38 nets to route again     (FF)
    eco: routing pass 0 (rip-up mode 3), 124 violations
    eco: routing pass 1 (rip-up mode 0), 32 violations
    eco: routing pass 2 (rip-up mode 0), 0 violations
    eco: route routing (48 nets without wires) ended with 0 violations in 30 minutes
    eco: round 2 judges eco_round1.odb: setup 14.1 ps at SS, hold 9.8 ps at the worst corner, 0 slew violations

The sign-off, with four jobs, took 27 minutes::

    SIGNOFF PASS cdeq_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Setup +14.1 ps at SS; hold +13.7 / +14.7 / +9.8 ps at SS / TT / FF in func
and shift; clock-pin slew 34.4 ps; port skew 14.1 ps; IR drop 0.376% (worst
rail, 2.371 mV); 80.1 mW; 53,586 placed cells; coverage 99.7% / 98.0%;
mutants 96.7% / 90.0%.

2 Top
=====

.. table:: Table 2. Top stages of run clean_02

   ======================  ==========  ========================================
   Stage                   Ended       Result (flow's timing: setup / hold)
   ======================  ==========  ========================================
   floorplan               16:08       after the partition's routing views
   clock tree              16:14
   routing                 16:43       +1.3 / -4.8 ps, 0 violations
   ECO round 1             17:10       333 nets routed in 22 minutes
   ECO round 2             17:12       stopped: GRT-0116
   ======================  ==========  ========================================

Detailed routing took 27 minutes (6,720, 1,247, 938, 17, 2, 2, 0
violations). The ECO stage's first round::

    eco: round 1 judges route.odb: setup -2.5 ps at SS, hold -4.8 ps at the worst corner, 1 slew violations
    eco: 5 new and 0 moved or resized cells, 5 masters changed, 8 nets to route again        (SS)
    eco: 23 nets changed earlier in the round take the placement estimate (18 of them dropped from the extraction)
    eco: 9 new and 0 moved or resized cells, 0 masters changed, 17 nets to route again       (TT)
    eco: 39 nets changed earlier in the round take the placement estimate (25 of them dropped from the extraction)
    eco: 144 new and 0 moved or resized cells, 0 masters changed, 286 nets to route again    (FF)
    eco: routing pass 0 (rip-up mode 3), 465 violations
    eco: routing pass 1 (rip-up mode 0), 118 violations
    eco: routing pass 2 (rip-up mode 0), 0 violations
    eco: route routing (333 nets without wires) ended with 0 violations in 22 minutes
    eco: SS setup 7.2 ps, hold 12.5 ps, 0 slew violations
    eco: TT setup 129.8 ps, hold 11.9 ps, 0 slew violations
    eco: FF setup 194.2 ps, hold 3.9 ps, 0 slew violations

The stale-net rule did what it was written for: the scan hop into
ix_in_re[9], which missed hold by -22.7 ps at FF after round 1 of run
clean_01, met it, and the worst hold after routing was +3.9 ps at FF
(fx_in_im[10] SI), against -22.7 ps in clean_01. That is under the stage's
5 ps hold limit, so round 2 repaired at FF (10 buffers, 20 nets) and then
stopped::

    [WARNING GRT-0304] Fail to restore routing segments from guides for net _01763_. The following pins are not covered: hold3091/A .
    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
    Error: eco.tcl, 493 GRT-0116

3 Cause and fix
===============

The top's routing stage runs its global route with -allow_congestion, for
the south pins' M6 jogs that no iteration clears and that detailed routing
resolves (flow/route.tcl). The ECO's incremental global route did not pass
the flag, and the global_route command sets it anew on each call, so the
flag is needed on both -start_incremental and -end_incremental. With the
flag on the start call alone, the same repair step, run again on its own on
this run's eco_round1.odb, stopped at the same line; with it on both, it
ended with GRT-0115 (a warning) and wrote its database. Commit 896883d sets
the flag on both calls at the top; the partition is unchanged. Detailed
routing still judges the nets, and the stage still stops on any violation
left. The command was not resumed in this build folder; run clean_03 starts
again from a fresh clone of 896883d.
