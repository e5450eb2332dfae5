.. ---------------------------------------------------------------------------
.. top_drc_seeds.rst: the top's DRC deck on four more draws of windows
.. ---------------------------------------------------------------------------

===============================================================
Runs top_drc_seed1 to top_drc_seed4: top DRC, four more draws
===============================================================

The sign-off's DRC deck runs on a draw of 205 of the top's 1,024 windows
(run clean_07). It was run four more times on the same final GDS of run
clean_07, one draw each (signoff run signoff/cdeq_top.toml --only drc
--seed N --out build/drc_seedN, N = 1 to 4, -j 3, two at a time beside the
repeat run's ECO and CI), and scripts/check_nested_pins.py read each draw's
markers (make check-nested-pins with NESTED_PINS_MARKERS and
NESTED_PINS_REPORT of that draw)::

    seed  seconds  M4.W.3  M4.S.2  check_nested_pins
    1     2,270    3,160   54      PASS 3,214 markers on nested memory pins
    2     2,326    1,788   0       PASS 1,788
    3     2,085    2,363   20      PASS 2,383
    4     2,126    3,294   60      PASS 3,354

Each draw ran 258 rules on 205 windows. The only judged markers lie in the
two rules of the pending 'tool:' rows, M4.W.3 and M4.S.2, and every one of
them lies on an M4 pin of a memory inside a partition, which the top's DRC
draws as an empty cell. The rules that stock blocks break too were not
judged (about 670,000 to 705,000 markers a draw). The overlap between the
five draws was not counted, so this shows at most 1,025 window runs, not
every window.

Run clean_08
============

Seeds 1 and 2 ran again on the final GDS of run clean_08 (same command, -j 3,
two at a time, after that run had ended), and check_nested_pins read each
draw's markers::

    seed  seconds  M4.W.3  M4.S.2  check_nested_pins
    1     2,344    3,160   54      PASS 3,214 markers on nested memory pins
    2     2,394    1,788   0       PASS 1,788

The counts equal those of the same draws on run clean_07. Seeds 3 and 4 were
not run on clean_08. Draw 2 also notes that nothing fails under the pending
row of M4.S.2 in that draw, which holds only for its windows: the sign-off's
own draw of clean_08 has 20 M4.S.2 markers.
