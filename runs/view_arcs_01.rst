.. ---------------------------------------------------------------------------
.. view_arcs_01.rst: the partition's clock-to-output arcs at the shortest arrival
.. ---------------------------------------------------------------------------

=====================================================================
Run view_arcs_01: the partition's views at the shortest arrival
=====================================================================

Run clean_05 read the paths from the partitions' merge outputs into
u_merger at +5.4 ps of hold at FF in the top alone and at -1.6 ps flat: the
partition's FF view gave 219.3 ps from the clock port to mrg_q[0], flat
timing 212.4 ps (runs/clean_05.rst, section 3).

Cause. On clean_05's routed partition (final.odb, final.spef) at FF, in a
session with the partition's func constraints, an output delay of 0 on
mrg_q[0] and the derates removed, the path from clk to mrg_q[0] arrives at
219.75 ps at the shortest (rising output) and 229.35 ps at the longest
(falling output); pin capacitances differ between the two analyses, so every
stage of the clock tree reads slower at the longest. The view that
write_timing_model wrote in that session gives mrg_q[0] 230.13 ps (rise)
and 231.06 ps (fall) at its smallest load, 1.44 fF, and has no other table
for the arc: the installed write_timing_model keeps the longest arrival only.
Writing it again after unset_timing_derate gave the same tables, so the
view carries no derate; the top applies its own early derate of 0.95 to the
longest arrival, 0.95 x 230.8 = 219.3 ps, which is the figure above.

Fix tried (flow/view_arcs.tcl, scripts/view_min_arcs.py). In the same
session, find_timing_paths gives each clocked output's longest and shortest
arrival of each edge, without derates; the TT and FF views have their
clock-to-output tables lowered by that spread. On clean_05's partition at
FF::

    view_arcs: clock-to-output spread of 122 outputs in cdeq_part_FF.spread.tsv
    view_min_arcs: 244 tables of 122 outputs lowered, largest spread 13.43 ps

The spreads ran from 7.92 ps to 13.43 ps (8.61 ps at mrg_q[0]). With that
view, scripts/handoff_timing.tcl timed clean_05's top sign-off netlist and
extraction alone in func mode at FF::

    old view: top func FF hold clk  WNS  4.3 ps  TNS    0.0 ps   0 failing endpoints
    new view: top func FF hold clk  WNS -2.9 ps  TNS  -25.4 ps  14 failing endpoints

The 14 endpoints are u_merger.mouth_q bits (mouth_q[24] first). Flat
timing read the same database at -1.6 ps, so the top alone now reads the
merge outputs 1.3 ps worse than flat timing, where it read them 5.9 ps
better. The axi_aclk group stayed at +7.1 ps.

Decision: the partition's and the hand-off's TT and FF views take the
shortest clock-to-output, and the SS view keeps the longest, since setup is
judged there. The top alone still reads hold at SS on the partitions'
outputs at their longest arrival; the flat hand-off reports time that hold.
The flow of this change has not yet been run from a fresh clone.
