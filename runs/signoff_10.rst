.. ---------------------------------------------------------------------------
.. signoff_10.rst: full top sign-off on run top_eco_07
.. ---------------------------------------------------------------------------

================================================
Run signoff_10: full top sign-off on run top_eco_07
================================================

The full sign-off (signoff run signoff/cdeq_top.toml -j 14 --record, 29
minutes) ran on the final database, netlist, extraction and GDS that make
wrote from run top_eco_07 (flow of commit 3e27c17), with the clock-slew row
taken off signoff/pending after run signoff_09. Its verdict::

    SIGNOFF OPEN cdeq_top (not signed off): 26 passed; open: placement, macros, drc;
      not applicable: frozen, antenna, rebuilt, faults, record

Only the three 'tool:' groups stayed open, each under its rows: placement
(1,171 overlaps of the partitions' boxes), macros (87,139) and drc (2,916
M4.W.3 and 20 M4.S.2 markers, the same counts as run signoff_07; the deck
ran on 205 of the die's 1,024 windows).

.. table:: Table 1. Top sign-off, signoff_08 and signoff_10

   ==============================  ==========================  ==========================
   Check                           signoff_08 (top_eco_06)     signoff_10 (top_eco_07)
   ==============================  ==========================  ==========================
   setup at SS                     +6.3 ps                     +7.5 ps
   output budget at SS             +6.3 ps                     +7.7 ps (out_i0[7])
   hold at SS / TT / FF            +13.4 / +17.2 / +9.6 ps     +14.4 / +16.6 / +10.1 ps
   clock-pin slew at TT            110.3 ps at 10 pins         45.5 ps (profile_wdata[16])
   port skew, clk at SS            10.8 ps                     11.0 ps
   port skew, axi_aclk at SS       24.0 ps                     68.5 ps (limit 94.1 ps)
   signal slew and capacitance     met                         met
   routing shorts and rules        0 and 0                     0 and 0
   IR drop VDD / VSS               0.984% / 1.126%             0.983% / 1.126%
   power at peak workload          347.1 mW                    347.1 mW
   LVS, gate-level bench           pass, 22 of 22              pass, 22 of 22
   DRC markers judged              not run                     2,936 (nested memory pins)
   ==============================  ==========================  ==========================

The AXI clock's port skew rose from 24.0 to 68.5 ps: u_axi_slave.prefer_write
now hangs on a leaf buffer of its own (run top_route_07) and is clocked
68.5 ps after the AXI registers' mean at SS. It stays under the limit.

Flat timing (scripts/flat_timing.tcl on runs signoff_05 and signoff_10)
failed in one session::

    flat_timing: func SS setup worst slack -7.9 ps
    flat_timing: func FF hold worst slack 3.2 ps
    flat_timing: shift SS setup worst slack 4741.6 ps
    flat_timing: shift FF hold worst slack 3.2 ps

Six output ports missed their budget flat (out_i0[7] -7.9 ps, out_i0[11]
-6.5, out_i0[5] -4.9, out_q0[5] -3.0, out_q0[3] -1.5, out_q0[0] -0.6 ps), each
15.6 ps worse than the top alone reads it. The budget counts from the mean
clock arrival over every register in the session: in flat timing that mean
is mostly the partitions' registers, and with the partitions' clock pins
now driven with about 20 ps of slew in place of up to 193 ps, their trees
are faster and the mean came 15.6 ps earlier than the top's own (546.7 ps
for the reference register against the port register's 568.0 ps). Flat
hold improved from +0.8 to +3.2 ps for the same reason. The final stage now
swaps the output port paths with less than twice that offset to SLVT
(flow/port_paths.tcl); run signoff_11 judges the result.
