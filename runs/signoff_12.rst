.. ---------------------------------------------------------------------------
.. signoff_12.rst: the top's 'tool:' groups tried again on run clean_08
.. ---------------------------------------------------------------------------

==============================================================
Run signoff_12: the top's 'tool:' groups tried again, clean_08
==============================================================

The three groups that hold the top's 'tool:' rows in signoff/pending were run
again under signoff 1.6d on the unchanged build of run clean_08 (a clone of
commit 99c343d whose build/ held that run's results), each with its own
output folder::

    signoff run signoff/cdeq_top.toml --only placement,macros -j 4 --out OUT1
    signoff run signoff/cdeq_top.toml --only drc -j 8 --out OUT2

They gave::

    OPEN  placement    3 of 4 items passed, 9 s
    OPEN  macros       10 of 11 items passed, 125 s
    OPEN  drc          3 of 5 items passed, 991 s

Each group failed only under its 'tool:' rows, with the counts of run
clean_08's full sign-off: 1,215 placement overlaps with the partitions' boxes,
87,310 macro overlaps, and 2,916 M4.W.3 and 20 M4.S.2 markers on the M4 pins
of the memories inside the partitions. The deck again ran on the sign-off's
own draw of 205 of the die's 1,024 windows. The rows stay open. The stand-in
checks were not run again, since neither the build nor the markers changed.
