.. ---------------------------------------------------------------------------
.. eco_patch_02.rst: the top's endpoint hold buffers at its 10 ps margin
.. ---------------------------------------------------------------------------

==================================================================
Run eco_patch_02: the top's endpoint hold buffers at its margin
==================================================================

Run clean_05 (commit 2ff94d4) buffered the hold endpoints under the 5 ps
limit before repair_timing, at both levels. The top ended at +4.3 ps at FF
alone, and flat timing missed by -1.6 ps on the paths from the partitions'
merge outputs into u_merger, which the top alone reads 6 to 7 ps better
(runs/clean_05.rst, section 3). The top's hold margin of 10 ps exists for
that gap, so commit 15112ee buffers every top endpoint under the margin,
and takes up to 1,000 endpoints of each clock group where 50 were taken
(a first try at 50 buffered 53 endpoints in round 1 and left FF at
+6.8 ps after routing; it was stopped in round 2). The partition keeps the
5 ps limit.

The ECO stage of commit 15112ee was run on run clean_05's final top ECO
database, copied as the routed database, in a build folder of its own that
reads clean_05's partition, at 12 threads. Round 1::

    eco: round 1 judges route.odb: setup 7.5 ps at SS, hold 4.3 ps at the worst corner, 1 slew violations
    eco: 142 buffers at hold endpoints under 10 ps before repair_timing                     (FF)
    eco: 142 new and 0 moved or resized cells, 0 masters changed, 284 nets to route again
    eco: routing pass 0 (rip-up mode 3), 186 violations
    eco: routing pass 2 (rip-up mode 0), 0 violations
    eco: route routing (284 nets without wires) ended with 0 violations in 24 minutes
    eco: SS setup 7.5 ps, hold 16.7 ps, 1 slew violations
    eco: TT setup 128.1 ps, hold 15.3 ps, 0 slew violations
    eco: FF setup 194.6 ps, hold 9.8 ps, 0 slew violations

Round 2 buffered the 2 endpoints still under 10 ps and routed its 4 nets
in 10 minutes with 0 violations. Round 3 judged setup +7.6 ps at SS and hold
+10.1 ps at FF, changed nothing, and the stage ended there with the one
slew violation at SS that the final stage swaps (input117).

Round 1's database was then taken through the final stage (110 port path
cells and input117 to SLVT, as in clean_05), streamed to GDS with clean_05's
partition, and put through the top's sign-off with
``--only parasitics,timing`` and an output folder of its own (SIGNOFF
PARTIAL, 8 groups passed: slack, electrical, parasitics, corners,
exceptions, clocks, constrained, sdc) and through scripts/flat_timing.tcl
with clean_05's partition sign-off::

    figures: period_ns=0.941 setup_slack_ns=0.008676 hold_slack_ns=0.009849
    flat_timing: func SS setup worst slack 8.7 ps
    flat_timing: func FF hold worst slack 2.1 ps
    flat_timing: shift FF hold worst slack 2.3 ps

The top's sign-off timing gives setup +8.7 ps and hold +9.8 ps; flat FF
hold rose from -1.6 to +2.1 ps. The worst flat paths are now scan_in[2]
into u_merger.hold_i2[4] SI (+2.1 ps) and u_part3's mrg_q[5] into
mouth_q[41] (+3.2 ps). The gap of about 7 ps between the partition's FF view
and flat timing on the merge outputs stays; its cause was not traced.

What this run does not show: the other sign-off groups (DRC, LVS, power,
drop, routing) were not run on this database, and the flow of commit
15112ee has not run from a fresh clone; the ECO stage here started from an
ECO database, not from the routed one.
