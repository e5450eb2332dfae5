.. ---------------------------------------------------------------------------
.. top_eco_07.rst: the top's ECO stage on run top_route_07
.. ---------------------------------------------------------------------------

====================================================
Run top_eco_07: the top's ECO stage, by make, two rounds
====================================================

The ECO stage (flow/eco.tcl of commit ceb22ab, unchanged since) ran by make
on the routed top of run top_route_07, against the final views of the
partition of run part_eco_05, at 8 threads, and ended by itself. Unlike run
top_eco_06, no step was resumed by hand.

1 Round 1
=========

The stage's judgement of the routed database, one corner a session::

    eco: SS setup -4.1 ps, hold 8.0 ps, 1 slew violations
    eco: TT setup 120.2 ps, hold 5.2 ps, 0 slew violations
    eco: FF setup 188.3 ps, hold -5.0 ps, 0 slew violations
    eco: 3 new and 0 moved or resized cells, 19 masters changed, 5 nets to route again
    eco: 7 new and 0 moved or resized cells, 0 masters changed, 14 nets to route again
    eco: 160 new and 0 moved or resized cells, 0 masters changed, 316 nets to route again
    eco: route routing (388 nets without wires) ended with 0 violations in 64 minutes

The repairs ran at SS, then TT, then FF, each on the database that the one
before it wrote. The detailed router swept the whole die
for the 388 nets: 408, 156, 157, 4 and 0 violations by pass.

2 Round 2
=========

The second judgement found setup and slew met and hold short at one
endpoint, the same scan hop into ix_in_re[9] SI as in run top_eco_06::

    eco: SS setup 7.6 ps, hold -13.4 ps, 0 slew violations
    eco: TT setup 125.7 ps, hold -19.3 ps, 0 slew violations
    eco: FF setup 191.8 ps, hold -22.6 ps, 0 slew violations

repair_timing left it at SS (RSZ-0064), and the stage put a buffer at its
pin; the TT and FF repairs added one and four hold buffers (fx_in_re[25] SI
the last). The router rerouted the 10 nets in 55 minutes: 88, 75, 75, 6, 6
and 0 violations by pass.

3 Result
========

::

    eco: SS setup 7.5 ps, hold 14.4 ps, 0 slew violations
    eco: TT setup 125.7 ps, hold 16.6 ps, 0 slew violations
    eco: FF setup 191.8 ps, hold 10.1 ps, 0 slew violations
    eco: round 3 judges eco_round2.odb: setup 7.5 ps at SS, hold 10.1 ps at the worst corner, 0 slew violations
    eco: eco_round2.odb has nothing left to repair and stands as eco.odb

The final database, GDS and extraction were then written by make (runs
top_final, top_gds). The routing stage's extraction of the final database,
read at TT with propagated clocks in an STA session (not the sign-off),
gives 45.5 ps at the worst register clock pin (profile_wdata[16]).

Weakness: the scan hop into ix_in_re[9] SI passes the routing stage's hold
repair and falls to about -20 ps once round 1's buffers are routed, in this
run and in top_eco_06, so the stage needs two detailed routes of about an
hour each. The cause was not read further.
