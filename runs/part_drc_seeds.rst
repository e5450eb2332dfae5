.. ---------------------------------------------------------------------------
.. part_drc_seeds.rst: the partition's DRC deck on four more draws of windows
.. ---------------------------------------------------------------------------

=====================================================================
Runs part_drc_seed1 to part_drc_seed4: partition DRC, four more draws
=====================================================================

The sign-off's DRC deck runs on a draw of 52 of the partition's 256 windows
(run signoff_05). It was run four more times on the same final GDS of run
part_eco_05, one draw each (signoff run signoff/cdeq_part.toml --only drc
--seed N, N = 1 to 4, -j 4, beside the top's detailed routing)::

    PASS  drc          3 of 3 items passed, 1012 s
    PASS  drc          3 of 3 items passed, 985 s
    PASS  drc          3 of 3 items passed, 878 s
    PASS  drc          3 of 3 items passed, 963 s

Each draw ran 258 rules on 52 windows and judged no marker; 26,035 to
27,538 markers lay in the 13 or 14 rules that stock blocks break too, which
the sign-off does not judge. The overlap between the five draws was not
counted, so this shows at most 260 window runs, not every window.
