.. ---------------------------------------------------------------------------
.. signoff_11.rst: full top sign-off with the output port paths on SLVT
.. ---------------------------------------------------------------------------

==================================================================
Run signoff_11: full top sign-off, output port paths given margin
==================================================================

make rebuilt the top's final database, netlist, extraction and GDS from the
ECO stage of run top_eco_07 with the final stage of commit f4d0a92, which
swaps the output port paths with less than 31.2 ps of setup slack alone to
SLVT::

    port_paths: 62 cells swapped to SLVT; worst output port out_q0[6] at 32.3 ps alone at SS

The full sign-off (signoff run signoff/cdeq_top.toml -j 11 --record, 38
minutes, beside a CI run) gave::

    OPEN  placement    3 of 4 items passed, 45 s
    OPEN  macros       10 of 11 items passed, 506 s
    OPEN  drc          3 of 5 items passed, 2009 s
    SIGNOFF OPEN cdeq_top (not signed off): 26 passed; open: placement, macros, drc;
      not applicable: frozen, antenna, rebuilt, faults, record

Every other group passed, and each open group failed only under its 'tool:'
rows, which this run tried again under signoff 1.6d: placement (1,171
overlaps with the partitions' boxes), macros (87,139) and drc (2,916 M4.W.3
and 20 M4.S.2 markers on the M4 pins of the memories inside the
partitions; the deck ran on 205 of the die's 1,024 windows).

.. table:: Table 1. Top sign-off, signoff_10 and signoff_11

   ==============================  ==========================  ==========================
   Check                           signoff_10                  signoff_11
   ==============================  ==========================  ==========================
   setup at SS                     +7.5 ps                     +7.5 ps
   output budget at SS             +7.7 ps (out_i0[7])         +23.7 ps (out_q0[6])
   hold at SS / TT / FF            +14.4 / +16.6 / +10.1 ps    +14.4 / +16.6 / +10.1 ps
   clock-pin slew at TT            45.5 ps                     45.5 ps
   port skew, clk / axi_aclk, SS   11.0 / 68.5 ps              11.0 / 68.5 ps
   IR drop VDD / VSS               0.983% / 1.126%             0.984% / 1.126%
   power at peak workload          347.1 mW                    347.2 mW
   coverage, lines / branches      99.6% / 98.4%               99.6% / 98.4%
   mutants, all / control          96.7% / 90.0%               96.7% / 90.0%
   ==============================  ==========================  ==========================

Flat timing (scripts/flat_timing.tcl on runs signoff_05 and signoff_11)
passes in every session::

    flat_timing: func SS setup worst slack 7.5 ps
    flat_timing: func FF hold worst slack 3.2 ps
    flat_timing: shift SS setup worst slack 4741.6 ps
    flat_timing: shift FF hold worst slack 3.2 ps

On the same databases the own checks pass (checks/ir_sum.py 1.88% at 1.25
times peak, checks/slvt.py 9.1% in the partition and 5.0% in the top,
checks/exchange_latency.py 4 to 5 cycles, checks/utilization.tcl 53.3%,
checks/xprop.py), each with its fault case failing, as do
scripts/check_nested_pins.py on this run's 2,936 markers,
scripts/check_top_placement.tcl and the scan flush of the partition's 6
and the top's 28 chains.
