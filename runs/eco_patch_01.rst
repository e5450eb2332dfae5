.. ---------------------------------------------------------------------------
.. eco_patch_01.rst: hold buffers at the endpoints before the ECO's hold repair
.. ---------------------------------------------------------------------------

===========================================================================
Run eco_patch_01: hold buffers at the endpoints before the hold repair
===========================================================================

Run clean_03 signed the top off with +0.4 ps of hold at FF, alone and flat,
at the scan hop from u_config.g_staging[2].word[2] into
u_config.rounded_re[0] SI. Its ECO's third round had repaired FF hold at
that very endpoint, and yet the routed result stood where it was. The
repair step at FF was run again alone on clean_03's final ECO database
(ECO_STEP=repair, four threads), and the path was timed before and after
it in a session of its own, with the same parasitics as the step reads::

    before: word[2]/QN  12.16 fF  47.6 ps   hold2897  25.2 ps   slack  +0.35 ps
    after:  word[2]/QN  17.56 fF  59.9 ps   hold2897  28.3 ps   slack +15.43 ps

repair_timing had put a buffer on another load of word[2]/QN. That made
the net a changed one, which the step gives the placement estimate
(flow/stale_nets.tcl), and the estimate loads the driver with 17.6 fF
where the routed wire gave 12.2 fF. The scan hop then read 15 ps slower
than it is, so repair_timing counted it as repaired, and routing brought
it back to +0.4 ps.

The fix (commit 2ff94d4, flow/eco.tcl): in each hold session, every
endpoint under the 5 ps limit on the extraction first gets a buffer at its
own pin, and the hold repair runs after that. Such a buffer adds its own
delay, which routing keeps.

The whole ECO stage of that commit was run on clean_03's final ECO
database, copied as the routed database, in its own build folder at four
threads beside the partition's routing of another run. The stage's lines::

    eco: FF setup 194.9 ps, hold 0.4 ps, 0 slew violations
    eco: round 1 judges route.odb: setup 7.5 ps at SS, hold 0.4 ps at the worst corner, 1 slew violations
    eco: 4 buffers at hold endpoints under the limit before repair_timing
    [INFO RSZ-0032] Inserted 12 hold buffers.
    eco: 16 new and 0 moved or resized cells, 0 masters changed, 32 nets to route again
    eco: routing pass 0 (rip-up mode 3), 56 violations
    eco: routing pass 3 (rip-up mode 0), 0 violations
    eco: route routing (32 nets without wires) ended with 0 violations in 24 minutes
    eco: SS setup 7.2 ps, hold 10.5 ps, 1 slew violations
    eco: TT setup 128.2 ps, hold 11.9 ps, 0 slew violations
    eco: FF setup 195.4 ps, hold 5.5 ps, 0 slew violations

One round took hold at FF from +0.4 to +5.5 ps and at TT from +8.3 to
+11.9 ps; setup at SS moved from +7.5 to +7.2 ps. The slew violation at SS
is scan_in[10]'s buffer, which the final stage's threshold swap clears
(run clean_03). The stage's second round changed nothing, and its last
line still said "after 3 rounds"; the same commit makes it name the round
whose judgement ended it.

Weaknesses read in this run:

- In the TT session, repair_timing found 2 endpoints under its 10 ps
  margin (+8.3 ps at cfg_wdata[46] SI), added nothing and reported
  +12.3 ps as its final worst slack. Its final figure is not that of the
  extraction. The 5 ps limit is held by the endpoint buffers; the margin
  above it is not.
- At SS, repair_design reported 4 slew violations, repaired 4 nets and
  changed no cell (EST-0027, no extraction read), as in run clean_03.
- The databases were not put through the sign-off: the run judges with the
  ECO's own sessions, one corner each, which agreed with the sign-off to
  0.1 ps at FF on clean_03 (+0.4 ps both).
