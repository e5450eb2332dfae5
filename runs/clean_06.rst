.. ---------------------------------------------------------------------------
.. clean_06.rst: make signoff from a clean checkout, in one command
.. ---------------------------------------------------------------------------

===================================================
Run clean_06: make signoff from a clean checkout
===================================================

A fresh clone of commit 2dff43f, with an empty build folder, ran
``make -j 2 signoff``, the README's command, once, from 02:59 on
2026-12-23, untouched to 05:51. Against run clean_05 the flow differs in
the ECO stage, whose top endpoint buffers take the 10 ps margin (commit
15112ee, run eco_patch_02), and in the partition's TT and FF views, whose
clock-to-output arcs give the shortest arrival (commit 2dff43f, run
view_arcs_01). An earlier start on commit b4eca38 was stopped 5 minutes in,
at the partition's clock tree stage, when that view change was made.

Both sign-off runs gave the verdicts that the closure aims at, and flat
timing and every check passed. ``make handoff``, the command's last step,
then stopped on the top's TT view: the spread found scan_out[27] with a
shortest path only, since the func mode leaves the scan outputs' setup out.
Commit 64d79eb gives such an edge a spread of 0, and makes the top's ECO and
final stages follow the partition views' content rather than their dates.
``make handoff`` at that commit, in the same build folder, wrote the
partition's route and final views again with the same content (MD5 of all
ten files unchanged), redid no other stage, and built the hand-off from
05:54 to 05:58 with exit status 0.

1 Partition
===========

.. table:: Table 1. Partition stages of run clean_06

   ===================  ==========  ==========================================
   Stage                Ended       Result (flow's timing: setup / hold)
   ===================  ==========  ==========================================
   synthesis            03:00       49,141 cells, as run synth_01
   clock tree           03:06
   routing              03:30       0 violations
   ECO, two rounds      04:11       +12.1 ps, hold +14.7 / +12.5 / +5.8 ps
   final, GDS, views    04:15       TT and FF views: 122 outputs, spreads up
                                    to 18.37 ps (TT) and 13.43 ps (FF)
   sign-off             04:43       SIGNOFF PASS
   ===================  ==========  ==========================================

The partition repeated runs clean_03 and clean_05 exactly up to its ECO
database (same MD5 of the synthesized netlist and of the placed, clocked,
routed and ECO databases); only its TT and FF views differ. The sign-off,
with four jobs::

    SIGNOFF PASS cdeq_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Setup +12.1 ps at SS; hold +14.7 / +12.5 / +5.8 ps at SS / TT / FF in func
and shift; clock-pin slew 34.4 ps; port skew 13.1 ps; IR drop 0.329% (VDD,
2.07 mV) and 0.376% (VSS, 2.37 mV); 80.1 mW; 53,576 placed cells; mutants
96.7% (control 90.0%).

2 Top
=====

.. table:: Table 2. Top stages of run clean_06

   ======================  ==========  ========================================
   Stage                   Ended       Result (flow's timing: setup / hold)
   ======================  ==========  ========================================
   floorplan               03:32       after the partition's routing views
   clock tree              03:37       36 hold buffers (33 in clean_05)
   routing                 04:00       0 violations; -2.2 ps / -7.0 ps (FF)
   ECO, three rounds       05:16       399, 34 and 8 nets routed
   final, GDS              05:18       2 slew drivers and 79 port path cells
                                       to SLVT
   sign-off                05:37       SIGNOFF OPEN, only 'tool:' groups
   ======================  ==========  ========================================

The top's synthesis, floorplan and placement repeated run clean_05 (same
MD5 of the placed database); its clock tree stage read the new views and
wrote another database. The ECO stage::

    eco: round 1 judges route.odb: setup -2.2 ps at SS, hold -7.0 ps at the worst corner, 5 slew violations
    eco: 9 new and 1 moved or resized cells, 4 masters changed, 18 nets to route again       (SS)
    eco: 18 new and 0 moved or resized cells, 0 masters changed, 36 nets to route again      (TT, 18 endpoint buffers)
    eco: 169 new and 0 moved or resized cells, 0 masters changed, 338 nets to route again    (FF, 168 endpoint buffers)
    eco: route routing (399 nets without wires) ended with 0 violations in 27 minutes
    eco: round 2 judges eco_round1.odb: setup 6.1 ps at SS, hold 4.7 ps at the worst corner, 2 slew violations
    eco: 17 new and 0 moved or resized cells, 0 masters changed, 34 nets to route again      (FF, 17 endpoint buffers)
    eco: route routing (34 nets without wires) ended with 0 violations in 12 minutes
    eco: round 3 judges eco_round2.odb: setup 6.2 ps at SS, hold 9.7 ps at the worst corner, 2 slew violations
    eco: 4 new and 0 moved or resized cells, 0 masters changed, 8 nets to route again        (FF, 4 endpoint buffers)
    eco: route routing (8 nets without wires) ended with 0 violations in 14 minutes
    eco: round 4 judges eco_round3.odb: setup 6.8 ps at SS, hold 9.3 ps at the worst corner, 2 slew violations
    eco: violators left at the judgement of round 4; eco_round3.odb stands as eco.odb and the sign-off judges it

With the shortest clock-to-output in the partition's FF view, the routed
top read -7.0 ps at FF where clean_05's read -2.2 ps, and round 1 buffered
168 endpoints at FF where clean_05's buffered none. The final stage swapped
two slew drivers (input117 and _08830_) and 79 port path cells to SLVT. The
sign-off, with 12 jobs, took 19 minutes::

    SIGNOFF OPEN cdeq_top (not signed off): 27 passed; open: placement, macros, drc; not applicable: frozen, antenna, rebuilt, faults

Setup +7.2 ps at SS; hold +15.7 / +16.9 / +9.3 ps at SS / TT / FF (was
+4.3 ps at FF in clean_05); clock-pin slew 46.1 ps at TT
(profile_wdata[16]); port skew 9.0 ps (clk) and 67.1 ps (axi_aclk, limit
94.1 ps); IR drop 0.983% (VDD, 6.19 mV) and 1.126% (VSS, 7.09 mV) against
2.0%; 347.2 mW; 15,061 placed cells. The open groups are the three 'tool:'
groups of signoff/pending: 1,178 placement overlaps, 87,191 macro overlaps,
and 2,916 M4.W.3 plus 20 M4.S.2 markers, all on pins of the memories inside
the partitions (check_nested_pins: 2,936 of 2,936). The DRC deck ran on 205
of the 1,024 windows.

3 Checks
========

::

    flat_timing: func SS setup worst slack 7.2 ps
    flat_timing: func FF hold worst slack 2.6 ps
    flat_timing: shift SS setup worst slack 4742.8 ps
    flat_timing: shift FF hold worst slack 2.3 ps
    ir_sum: PASS VDD 1.88%, VSS 1.88% at 1.25 x peak power (partition 0.38% + top 1.13% at peak), limit 3% per rail
    OWN CHECKS PASS         (utilization 53.2%, SLVT 9.1% and 5.0%, exchange latency 4 to 5 cycles)
    SCAN FLUSH PASS         (6 and 28 chains)
    SCAN ISOLATION PASS     (both levels)
    check_top_placement: PASS
    check_floorplan: PASS   (both levels)
    nested_pins: PASS 2936 markers of rules M4.S.2, M4.W.3, each on a pin of a memory inside a partition

Every fault case failed as it should, view-arcs-fault included. The worst
flat hold at FF is the scan input path from scan_in[2] into
u_merger.hold_i2[4] at +2.6 ps, a port path whose input delay counts from
the mean clock arrival of every register that the session sees, which in
flat timing includes the partitions' registers; the top alone reads it at
+10.0 ps (hand-off report top/func_FF). The merge outputs into u_merger, which missed by
-1.6 ps in clean_05, are no longer among the ten worst clk hold paths of
flat timing at FF (all of those above +7.9 ps lie elsewhere).

4 Hand-off
==========

``make handoff`` (commit 64d79eb, same build folder) wrote the top's
abstract, its SS view and its TT and FF views with the shortest
clock-to-output (119 outputs; 56 edges, the scan outputs', with a shortest
path only; spreads up to 25.16 ps at TT and 19.31 ps at FF), the
partition's abstract, both levels' GDS, netlists, extractions and
constraints, the timing reports of each level and flat, and the drop maps.
Worst slack of the hand-off reports (build/handoff/timing/summary.txt)::

    part  func   setup SS  +12.1   hold SS +15.0   TT +12.5   FF +5.8
    part  shift  setup SS  +9071.1 hold SS +15.6   TT +16.1   FF +8.7
    top   func   setup SS  +7.2    hold SS +15.7   TT +16.6   FF +9.3
    top   shift  setup SS  +4742.8 hold SS +18.8   TT +15.4   FF +10.0
    flat  func   setup SS  +7.2    hold SS +6.9    TT +6.8    FF +2.6
    flat  shift  setup SS  +4742.8 hold SS +7.1    TT +7.0    FF +2.3

Every scope, mode and corner is met.

5 Root delay chains
===================

Both levels' clock tree logs name the root buffer that flow/cts.tcl gives
the tree builder, which also builds its latency-balancing delay buffers
(delaybuf_*) from it, and count those buffers::

    [INFO CTS-0050] Root buffer is BUFx12f_ASAP7_75t_L.        (both levels)
    [INFO CTS-0033] Balancing latency for clock clk
    [INFO CTS-0036]  inserted 26 delay buffers                 (partition)
    [INFO CTS-0033] Balancing latency for clock axi_aclk
    [INFO CTS-0036]  inserted 0 delay buffers                  (top)
    [INFO CTS-0033] Balancing latency for clock clk
    [INFO CTS-0036]  inserted 70 delay buffers                 (top)
    clock_leaves: 16 buffers for far clock sinks
    cts: 24 buffers on the AXI clock's root for a gap of 414.2 ps, now 1.8 ps

The chains at the clock roots were read from the final databases
(final.odb and final.spef of each level) in an OpenROAD session at SS, two
threads, with the kit's SS views, the partition's SS view at the top, the
hand-off's func constraints, propagated clocks, the hand-off's driving cell
(BUFx4_ASAP7_75t_R) at every input and no derates. Every delay buffer of
both levels is a BUFx12f_ASAP7_75t_L. The AXI chain's cells carry a number
after their link index (axi_clock_delay_01482 to axi_clock_delay_231505),
which insert_buffer adds. Power is the sum of each chain's instances in the
sign-off's power report at the peak workload (power/instances.tsv). The
chains are listed in Table 3.

.. table:: Table 3. Root delay chains of run clean_06, SS

   ==========  ====================================  =====  ========  ========
   Level       Chain, from the clock pin             Cells  Delay     Power
   ==========  ====================================  =====  ========  ========
   top         delaybuf_52_clk to delaybuf_69_clk,   18     316.3 ps  112.9 uW
               to the register tree's root buffer
   top         axi_clock_delay_*, to the AXI         24     407.4 ps  75.2 uW
               clock's tree
   partition   delaybuf_21_clk to delaybuf_25_clk,   5      90.8 ps   30.8 uW
               to the register tree's root buffer
   ==========  ====================================  =====  ========  ========

The same session read the clock arrivals at SS that the chains balance.
In the top, the 1,880 registers of the main tree arrive at 485.3 to
577.9 ps (mean 531.6 ps), the partitions' clock pins at 232.7 to 280.2 ps,
and the partition's SS view gives 224.7 to 303.4 ps from its clock pin to
its registers. The AXI clock's registers arrive at a mean of 568.5 ps, the
core clock's at 533.9 ps. In the partition, the 7,370 registers of the main
tree arrive at a mean of 298.6 ps, and the registers behind the three
configuration clock gates at means of 292.9, 301.8 and 305.5 ps. The other
delay buffers stand inside the trees, 52 in the top (323.7 uW) and 21 in
the partition (102.8 uW). The hand-off's SS reports, with their derates,
read the three chains at 332.1, 427.8 and 95.4 ps.
