.. ---------------------------------------------------------------------------
.. top_eco_06.rst: the top's ECO stage on run top_route_06
.. ---------------------------------------------------------------------------

=================================================
Run top_eco_06: the top's ECO stage, two rounds
=================================================

The ECO stage (flow/eco.tcl) ran by make on the routed top of run
top_route_06, against the final views of the partition of run part_eco_05,
at 8 threads.

1 Round 1
=========

The stage's judgement of the routed database, one corner a session::

    eco: SS setup -4.0 ps, hold 3.3 ps, 4 slew violations
    eco: TT setup 118.8 ps, hold 0.7 ps, 0 slew violations
    eco: FF setup 181.1 ps, hold -5.0 ps, 0 slew violations
    eco: 13 new and 3 moved or resized cells, 5 masters changed, 30 nets to route again
    eco: 15 new and 0 moved or resized cells, 0 masters changed, 30 nets to route again
    eco: 96 new and 0 moved or resized cells, 0 masters changed, 190 nets to route again
    eco: route routing (256 nets without wires) ended with 0 violations in 67 minutes

The detailed router swept the whole die for the 256 nets: 413, 131, 132,
13 and 9 violations in its first passes, then none. The second judgement
found setup and slew met and hold worse, on one endpoint at each corner::

    eco: SS setup 4.8 ps, hold -8.8 ps, 0 slew violations
    eco: TT setup 117.9 ps, hold -16.5 ps, 0 slew violations
    eco: FF setup 180.9 ps, hold -19.8 ps, 0 slew violations

The endpoint is a scan hop into ix_in_re[9] SI, driven straight from the QN
of u_config.g_staging[1].word[1] with 36 ps of clock skew between the two
registers at FF. Round 2's repair at SS then stopped the stage:

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
     _14368_ (AOI211x1_ASAP7_75t_R) overlaps _09704_ (XOR2x2_ASAP7_75t_SL)
    [ERROR DPL-0033] detailed placement checks failed.

2 Causes and fixes
==================

Three faults of the stage were read from this run, and flow/eco.tcl was
changed for each.

- The setup repair had moved _09704_ 5.94 um north onto _14368_ when it
  swapped its threshold. Legalization kept every cell of unchanged
  footprint in place, so it kept the overlap. Now only a cell that is still
  where it was stays locked.
- repair_timing does not split a driver whose other loads have little setup
  slack (RSZ-0064). An endpoint that it leaves under the hold limit now gets
  a BUFx2 at its own pin, one a pass, for up to three passes.
- The sign-off found a miss that the judgement had not seen: the output
  budget at out_q0[0] by 9.1 ps at SS (run signoff_07). The ports' SDC takes
  as its reference the register at the mean clock arrival when it is read,
  and the stage read the extraction after the SDC. With the extraction read
  first, the judgement of the round-1 database reads -9.14 ps at SS, as the
  sign-off does (-9.142 ps).

3 Round 2
=========

Round 2 ran on the round-1 database with the changed script, step by step
as the stage runs them, in a build folder of its own. The repair at SS
swapped and sized 10 cells on the output paths (out_q0[0] from -9.1 to
+5.4 ps on the repair's estimate) and put one buffer at ix_in_re[9] SI;
the TT and FF repairs added 2 and 9 buffers.

The detailed router again swept the whole die for these 35 nets: 182
violations after its first pass and 104 at 80% of its second, 50 minutes
in. Its result had not been judged when this record was written.

A clean `make top-eco` runs both rounds with the changed script; that run has
not been made, so round 1 of it may differ from this one where the setup
repair moved a cell.
