.. ---------------------------------------------------------------------------
.. part_route_03.rst: partition repaired on the global router's guides
.. ---------------------------------------------------------------------------

=============================================================
Run part_route_03: partition repaired before detailed routing
=============================================================

In run part_route_02 the routing stage repaired only hold after global
routing, and the routed partition missed setup by 21.3 ps on 43 endpoints in
the forward FFT's twiddle multipliers. The ECO that was meant to repair it on
the routed database did not converge (run part_eco_01). The routing stage
(flow/route.tcl) now repairs slew, setup with a 5 ps margin, and hold at SS
and FF with a 12 ps margin on the global router's guides and parasitics,
before detailed routing, and its detailed routing runs to convergence.

This run was made on the netlist of run synth_01 with the grid and clock tree
of this change (run part_cts_05: setup -4.2 ps, hold +6.9 ps after 1,794
hold buffers), eight threads, with other runs sharing the machine. The same
stages then ran again on the renamed netlist as run part_route_04.

The clock tree of this change gives each memory a leaf buffer of its own
beside its clock pin, driven from the same net as the leaf buffer of its
nearest ungated flop, and builds smaller leaf clusters (commit 604c332). In
run signoff_01 a register file's two clock pins, hung directly on that
flop's leaf net, had raised the net's slew to 79.4 ps at TT against 60 ps.
The partition's sign-off read 34.4 ps of clock-pin slew from run signoff_02
on.

The repair on the guides::

    [INFO RSZ-0034] Found 21 slew violations.
    [INFO RSZ-0038] Inserted 31 buffers in 21 nets.
       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -39.053 |    -5508.5 |    -3734.1 |    278 | ...sum\[27\]$_DFF_P_/D
    final |       0 |     486 |      208 |      1 |    14 |    +0.2% |    5.054 |     -752.4 |        0.0 |      0 | ...sum\[27\]$_DFF_P_/D
    [INFO RSZ-0046] Found 582 endpoints with hold violations.
    final |       0 |     577 |            0 |    +0.5% |  12.009 |   0.000 | u_analysis.newer_i[3]$_DFF_P_/SI

Detailed routing converged in seven passes, with 12,014, 1,265, 681, 22, 12,
12 and 0 violations, in 67 minutes. Antenna check and router found nothing.

.. table:: Table 1. Partition routing, flow's timing at SS (setup) and SS and FF (hold)

   =====================  =============  =========  ==========  =========
   Run and point          Setup (ps)     Hold (ps)  Violations  Wire (um)
   =====================  =============  =========  ==========  =========
   part_route_02, routed  -21.3          -6.0       0           252,795
   part_route_03, global  -39.1 to +5.1  +12.0      --          --
   part_route_03, routed  +2.6           +1.4       0           251,815
   =====================  =============  =========  ==========  =========

The routed figures are the flow's, from the extraction with the kit's rules
(flow/reports.tcl); the sign-off's run on this database was not made, since
the renamed netlist of run part_route_04 supersedes it. Hold at the flow's
estimate has 1.4 ps left against the sign-off's 8 ps uncertainty, which the
flow's constraints already carry. The final database still comes from the
routing stage: the ECO stage is rebuilt separately (flow/eco.tcl).
