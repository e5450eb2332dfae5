.. ---------------------------------------------------------------------------
.. clean_08.rst: make signoff from a clean checkout, release 1.4
.. ---------------------------------------------------------------------------

==================================================
Run clean_08: make signoff from a clean checkout
==================================================

A fresh clone of commit f9cc75a, with an empty build folder on a newly set up
machine, ran ``make -j 2 signoff`` from 02:36 on 2026-12-24. Against release
1.3 the commit changes the top's RTL (busy after a running swap also waits
for a frame accepted after the swap to reach the equalizers, and the AXI
slave's core readies take rst_n as sampled at the same edge) and the
shift-mode SDC of both levels, which now leaves scan_en free. The
partition's RTL, the flow and every other constraint are those of release
1.3. The layout stages ran once. The sign-offs ran three times on the same
databases while the clone moved on, as Table 1 gives. The later commits
change only the bench, the documents, the run records and the Makefile's
RECORD switch, so no layout stage's input differs.

.. table:: Table 1. Sign-off attempts of run clean_08

   ======  ========  ==========================================================
   Start   Commit    Outcome
   ======  ========  ==========================================================
   03:59   f9cc75a   partition sign-off stopped after 4 minutes, so that both
                     sign-offs would run the bench of commit 989e149 (run
                     swap_busy and the ready sweep of run reset_core)
   05:05   989e149   SIGNOFF FAIL cdeq_part on record alone, every other
                     check passed
   05:42   64e89d7   make -j 2 signoff PART_SIGNOFF_JOBS=12 RECORD=--record,
                     both sign-offs, every check and the hand-off, exit 0 at
                     06:34
   ======  ========  ==========================================================

The second attempt's record check read::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv must have the columns name, figure and value

Release 1.3 had written runs/signoff.csv with scripts/signoff_figures.py,
which put a comment line ahead of the header. Commit 64e89d7 restores the
file's form, drops the script and lets ``make signoff RECORD=--record``
pass the flag, with which the sign-off writes the file itself. The third
attempt wrote it, so its record check reads not applicable.

1 Partition
===========

.. table:: Table 2. Partition stages of run clean_08

   ===================  ==========  ==========================================
   Stage                Ended       Result (flow's timing: setup / hold)
   ===================  ==========  ==========================================
   synthesis            02:37       49,141 cells
   placement            02:40
   clock tree           02:43
   routing              03:13       0 violations; +14.1 ps / +3.8 ps
   ECO, one round       03:53       48 nets routed in 35 minutes; +14.1 ps,
                                    hold +9.8 ps
   final, GDS, views    03:58
   sign-off             06:03       SIGNOFF PASS
   ===================  ==========  ==========================================

Every one of the partition's 26 stage outputs, from the synthesized netlist
to the GDS and the timing views, has the checksum of run clean_07 (Section
5), on another machine. The sign-off, with 12 jobs::

    SIGNOFF PASS cdeq_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +14.1 ps at SS; hold +13.7 / +14.8 / +9.8 ps at SS / TT / FF in func
and shift; shift setup +8,714.8 ps at SS (+9,073.1 ps in clean_07, before
scan_en was timed); clock-pin slew 34.4 ps; port skew 14.1 ps in func and
29.1 ps in shift (limit 500 ps, 7,617 port registers, the scan flops that
scan_en reaches); IR drop 0.329% (VDD) and 0.376% (VSS); 80.08 mW; 53,586
placed cells; coverage 99.7% / 98.0%; mutants 96.7% (control 90.0%).

2 Top
=====

.. table:: Table 3. Top stages of run clean_08

   ======================  ==========  ========================================
   Stage                   Ended       Result (flow's timing: setup / hold)
   ======================  ==========  ========================================
   synthesis               02:37       9,892 cells (9,845 in clean_07)
   floorplan               03:15       after the partition's routing views
   placement               03:18
   clock tree              03:20
   routing                 03:50       0 violations; -23.3 ps / -13.4 ps
   ECO, two routed rounds  04:58       502 and 66 nets routed
   final, GDS              05:05       99 port path cells to SLVT, no slew
                                       driver
   sign-off                06:23       SIGNOFF OPEN, only 'tool:' groups
   ======================  ==========  ========================================

The routed top's worst setup path is a scan hop, u_forward_exchange.hub_re[37]
to hub_re[17]/SI, which the flow times at the core clock with scan_en free,
and its worst hold is at FF. The ECO stage::

    eco: round 1 judges route.odb: setup -23.3 ps at SS, hold -13.0 ps at the worst corner, 5 slew violations
    eco: route routing (502 nets without wires) ended with 0 violations in 31 minutes
    eco: round 2 judges eco_round1.odb: setup 7.6 ps at SS, hold 3.1 ps at the worst corner, 0 slew violations
    eco: route routing (66 nets without wires) ended with 0 violations in 22 minutes
    eco: round 3 judges eco_round2.odb: setup 7.6 ps at SS, hold 8.2 ps at the worst corner, 0 slew violations
    eco: eco_round2.odb has nothing left to repair and stands as eco.odb

The sign-off, with 12 jobs, took 20 minutes::

    SIGNOFF OPEN cdeq_top (not signed off): 26 passed; open: placement, macros, drc; not applicable: frozen, antenna, rebuilt, faults, record

Setup +7.6 ps at SS, output budgets +23.9 ps; hold +23.1 / +16.5 / +8.2 ps
at SS / TT / FF in func and shift; shift setup +4,837.0 ps at SS; clock-pin
slew 41.1 ps at TT (profile_wdata[7]); port skew 15.4 ps (clk) and 83.5 ps
(axi_aclk, limit 94.1 ps, at u_axi_slave.core_reset_seen) in func, 97.9 ps
in shift (limit 500 ps, 2,281 port registers); IR drop 0.985% (VDD, 6.20 mV)
and 1.126% (VSS, 7.09 mV) against 2.0%; 347.2 mW; 14,962 placed cells;
coverage 99.6% / 98.4%; mutants 93.3% (control 90.0%, survivors in run
verify_03). The open groups are the three 'tool:' groups of signoff/pending:
1,215 placement overlaps, 87,310 macro overlaps, and 2,916 M4.W.3 plus 20
M4.S.2 markers, all on pins of the memories inside the partitions
(check_nested_pins: 2,936 of 2,936). The DRC deck ran on 205 of the 1,024
windows.

The new path from rst_n through the core readies to s_axi_arready has +42.5
ps of setup after global routing, against the AXI clock's edge.

3 Checks
========

::

    flat_timing: func SS setup worst slack 7.6 ps
    flat_timing: func FF hold worst slack 1.7 ps
    flat_timing: shift SS setup worst slack 4837.0 ps
    flat_timing: shift FF hold worst slack 1.7 ps
    ir_sum: PASS VDD 1.88%, VSS 1.88% at 1.25 x peak power (partition 0.38% + top 1.13% at peak), limit 3% per rail
    utilization: PASS 53.3% over the L
    slvt: PASS partition 9.1% (5097 of 55862), top 5.4% (1045 of 19320), limit 32%
    exchange_latency: PASS forward 4 to 5 cycles, inverse 4 to 5 cycles, limit 5
    SCAN FLUSH PASS         (6 and 28 chains)
    SCAN ISOLATION PASS     (both levels)
    check_top_placement: PASS
    check_floorplan: PASS   (both levels)
    nested_pins: PASS 2936 markers of rules M4.S.2, M4.W.3, each on a pin of a memory inside a partition

Every fault case failed as it should. Flat hold at FF is 1.7 ps, against
6.1 ps in run clean_07, where the top alone reads 8.2 ps.

4 Hand-off
==========

Worst slack of the hand-off reports (build/handoff/timing/summary.txt),
over both clocks; the top alone reads the partition's late view for setup
and its early view for hold::

    part  func   setup SS  +14.1   hold SS +13.8   TT +14.7   FF +9.8
    part  shift  setup SS  +8714.8 hold SS +13.8   TT +14.7   FF +9.8
    top   func   setup SS  +7.6    hold SS +23.1   TT +16.2   FF +8.2
    top   shift  setup SS  +4837.0 hold SS +23.1   TT +16.2   FF +8.2
    flat  func   setup SS  +7.6    hold SS +6.6    TT +5.7    FF +1.7
    flat  shift  setup SS  +4837.0 hold SS +6.6    TT +5.7    FF +1.7

Paths through the partitions' outputs (group part_outputs)::

    top   func   setup SS  +110.1  hold SS +39.6   TT +21.5   FF +10.3
    flat  func   setup SS  +103.9  hold SS +44.5   TT +24.2   FF +11.3

Insertion delay over every register and memory clock pin of the flat design
(build/handoff/timing/insertion.txt)::

    clk       SS  32,838 pins  431.4 to 669.8 ps
    clk       TT  32,838 pins  322.8 to 505.8 ps
    clk       FF  32,838 pins  262.1 to 414.5 ps
    axi_aclk  SS     126 pins  502.7 to 681.0 ps
    axi_aclk  TT     126 pins  377.0 to 520.2 ps
    axi_aclk  FF     126 pins  307.9 to 429.7 ps

5 Checksums
===========

``make checksums`` (first eight digits). The partition's 26 lines equal run
clean_07's::

    81327983  part/synth.v
    87fb34dc  part/place.odb
    85180045  part/cts.odb
    13f6040d  part/route.odb
    e83d14c3  part/final.odb
    7df49eb7  part/final.gds
    23fd5844  top/synth.v
    8d5c75f8  top/place.odb
    7177d95d  top/cts.odb
    b9d4b809  top/route.odb
    986bc61e  top/eco.odb
    c5f18e4e  top/final.odb
    4dd43834  top/final.gds

6 Not checked
=============

The top's DRC ran on one draw of 205 windows only. The top's stages were
built once, so their repeat on this commit rests on run clean_07b's
evidence for the same flow, not on a second run. The partition's sign-off
of the third attempt used 12 jobs, against 4 in make's default; the
verdicts and figures equal those of the second attempt apart from record.
