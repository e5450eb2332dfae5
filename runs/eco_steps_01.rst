.. ---------------------------------------------------------------------------
.. eco_steps_01.rst: the ECO's stepped detailed route on the partition
.. ---------------------------------------------------------------------------

=====================================================
Run eco_steps_01: the ECO's stepped detailed route
=====================================================

The ECO stage's detailed route (flow/eco.tcl, step route, commit ebcb8e6)
now routes the nets without wires in one sweep of the die, rip-up mode
INCR, which keeps every wired net, and then reworks only the windows with
violations, with the stock schedule's costs for its passes 3 to 32. The
stock schedule swept the whole die three times first: in run top_eco_07 its
first two passes took 25 and 22 minutes of a 55-minute route for 10 nets,
and in run part_eco_05 16 and 16 of 41 minutes for 18 nets.

The step was run alone (ECO_STEP=route, eight threads, beside the
partition's routing stage of run clean_01) on the final database of the
partition of run signoff_05 with the wires of 30 signal nets removed (names
in the forward FFT and the synthesized nets, every 97th taken). The stage's
lines::

    [INFO DRT-0267] cpu time = 00:27:16, elapsed time = 00:03:28        (pin access)
    [INFO DRT-0267] cpu time = 01:30:18, elapsed time = 00:12:21        (pass 0)
    eco: routing pass 0 (rip-up mode 3), 43 violations
    [INFO DRT-0267] cpu time = 00:06:24, elapsed time = 00:02:22        (pass 1)
    eco: routing pass 1 (rip-up mode 0), 0 violations
    eco: route routing (30 nets without wires) ended with 0 violations in 18 minutes

The route took 18 minutes where the stock schedule took 37 to 46 minutes
for 18 to 43 nets on the same partition. The antenna check found nothing.
The routed database was not extracted or timed: the run shows only that
the schedule converges; the ECO stages of run clean_01 time its results.
A pass left with violations fails the step, and the stage then removes every
signal wire and routes by the stock schedule, as before.
