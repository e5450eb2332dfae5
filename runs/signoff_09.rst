.. ---------------------------------------------------------------------------
.. signoff_09.rst: top sign-off on run top_eco_07, stopped before its end
.. ---------------------------------------------------------------------------

==============================================================
Run signoff_09: top after run top_eco_07, stopped before its end
==============================================================

The top's final database, netlist, extraction and GDS were made by make from
the ECO stage of run top_eco_07 (flow of commit 3e27c17). The full sign-off
(signoff run signoff/cdeq_top.toml -j 14 --record) was started on them and
stopped after 18 minutes, with the DRC deck and the mutants still running,
because its clock check had already failed on the pending list alone::

    FAIL  clocks       16 of 17 items passed, 166 s
            fail pending/slew/*/TT: nothing fails under the pending row cdeq_top:clocks:slew/*/TT: remove the row

The clock-pin slew at TT, open since run signoff_06 (128.3 ps at 49 pins)
and 110.3 ps at 10 pins in run signoff_08, passed, so its row was removed
from signoff/pending. Every other group that ended passed (lock, size,
structure, parasitics, electrical, slack, crossings, corners, design, grid,
equiv, exceptions, constrained, bench, sdc, coverage, gatesim, rtl, power,
ir, lvs, routing), apart from the two 'tool:' groups, placement and macros,
which stayed open under their rows (87,139 overlaps in macros). The run
wrote no report and recorded no figures; run signoff_10 repeated it in
full on the same files.
