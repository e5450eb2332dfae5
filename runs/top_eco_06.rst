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

The detailed router again swept the whole die for these 37 nets, in 76
minutes: 182, 104, 84, 7, 7 and 0 violations by pass. The judgement of the
result met every criterion of the stage::

    eco-judge SS 6.287 13.433 0
    eco-judge TT 130.891 17.226 0
    eco-judge FF 200.282 9.589 0

that is setup +6.3 ps at SS (output budgets included), hold +13.4, +17.2 and
+9.6 ps at SS, TT and FF, and no slew violation. The round-2 database was
copied to eco.odb and eco.spef, and make built the final database,
netlist, extraction and GDS from it (run signoff_08).

.. table:: Table 1. The stage's judgements (ps)

   ===================  ========  =======  =======  =======  ======
   Database             Setup SS  Hold SS  Hold TT  Hold FF  Slews
   ===================  ========  =======  =======  =======  ======
   routed (round 1)     -4.0      +3.3     +0.7     -5.0     4
   round 1              -9.1 *    -8.8     -16.5    -19.8    0
   round 2              +6.3      +13.4    +17.2    +9.6     0
   ===================  ========  =======  =======  =======  ======

The routed database was judged by the stage with the extraction read after
the SDC. \* Read with the extraction first; the stage itself had read +4.8 ps.

Round 2 was resumed by hand from round 1's database, because the stage had
stopped; a clean make runs both rounds with the changed script, and that
run has not been made. Its first round would judge out_q0[0] at SS and so
repair it then, so its result may differ from this one.
