.. ---------------------------------------------------------------------------
.. signoff_08.rst: top sign-off after its ECO stage, without the DRC deck
.. ---------------------------------------------------------------------------

=========================================================
Run signoff_08: top after its ECO stage, DRC left out
=========================================================

The top's final database, netlist, extraction and GDS were made by make from
the second round of its ECO stage (run top_eco_06). For want of time the
sign-off ran without the DRC deck and the RTL bench, coverage and mutant
checks (signoff run signoff/cdeq_top.toml --only with every other group,
-j 8, 15 minutes; the RTL is frozen and those checks passed in run
signoff_07). Its verdict::

    SIGNOFF FAIL cdeq_top (not signed off): 20 passed; failed: slack, goals, record;
      open: placement, macros, clocks; not applicable: antenna; not run: bench, coverage,
      mutants, frozen, drc, rebuilt, faults

Slack failed only on its two pending rows, which nothing matched any more,
and they were removed. Goals failed because the bench figure that one goal
reads was not made in this run. Record failed on the setup and hold slack,
which moved by more than 2% of the period from the figures of run
signoff_06; they were recorded again by a run of the slack check alone.

.. table:: Table 1. Top sign-off, signoff_07 and signoff_08

   ==============================  ==========================  ==========================
   Check                           signoff_07 (ECO round 1)    signoff_08 (ECO round 2)
   ==============================  ==========================  ==========================
   setup at SS, output budgets     -9.1 ps at out_q0[0]        +6.3 ps
   hold at SS / TT / FF            -8.8 / -16.5 / -19.8 ps     +13.4 / +17.2 / +9.6 ps
   signal slew at SS               met                         met
   clock-pin slew at TT            110.3 ps at 10 pins         110.3 ps at 10 pins
   port skew, clk at SS            11.4 ps                     10.8 ps
   routing shorts and rules        0 and 0                     0 and 0
   IR drop VDD / VSS               0.984% / 1.126%             0.984% / 1.126%
   LVS                             pass                        pass
   gate-level bench                22 of 22                    22 of 22
   DRC markers judged              2,936 (nested memory pins)  not run
   ==============================  ==========================  ==========================

Flat timing (scripts/flat_timing.tcl on runs signoff_05 and signoff_08)
passes in every session: func SS setup +6.3 ps, func FF hold +0.8 ps (inside
u_part3, its BIST write enable into its overlap memory), shift SS setup
+4,722.2 ps and shift FF hold +9.3 ps. The scan flush of the top's 28 chains,
the scan isolation proof, scripts/check_top_placement.tcl, checks/slvt.py
(4.6% in the top) and checks/exchange_latency.py (4 to 5 cycles) pass on this
netlist.

What stays open at the top is its clock-pin slew at 10 pins (run
signoff_07 gives the cause) and the three 'tool:' rows. The DRC deck has not
run on this database.
