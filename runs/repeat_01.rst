.. ---------------------------------------------------------------------------
.. repeat_01.rst: stages rerun on equal inputs to find what does not repeat
.. ---------------------------------------------------------------------------

====================================================
Run repeat_01: stages that did not repeat, and fixes
====================================================

Runs clean_03, clean_05, clean_06 and a fresh clone of commit 5bb28db built the
partition to equal databases through its ECO, and the top to equal synthesis,
floorplan, grid and placement databases (place.odb 2f011ba7), but each wrote a top
clock tree database of its own (76d627bc, 61928b02, 942d21c5, 51a612ac), and every
later top stage parted from there. Single stages were then rerun from the databases of
run clean_06, at the flow's thread counts, several at a time beside other runs, and
their outputs compared by MD5 and, where they differed, by DEF.

Top clock tree
==============

Two reruns of the top's tree stage (4 threads) from clean_06's placed database wrote
equal databases (b38c744b), a third one at 1 thread another (55bc9a10), and clean_06
itself a third (942d21c5), all with the same log. Written as DEF, the two netlists are
equal, and the databases differ only in the order of the pins on port_clock_net_0::

    < - port_clock_net_0 ( clkbuf_leaf_55_clk_regs A ) ( clkbuf_leaf_68_clk_regs A ) ...
    > - port_clock_net_0 ( clkbuf_leaf_56_clk_regs A ) ( clkbuf_leaf_55_clk_regs A ) ...

flow/cts.tcl hangs the port registers' leaf buffers on a trunk buffer of their own, and
it sorted the leaf buffers with lsort, which orders the database handles by their
memory address. The order of a net's pins feeds the placement estimate of its wire, so
the hold repair that follows read other slacks (869 and 872 endpoints in clean_05 and
clean_06). The leaf buffers are now ordered by name (commit 46c388f). Three reruns with
the fix wrote equal databases (6441aa2e), and a fourth, in a make run from the same
placed database, the same.

Partition placement
===================

The first clean run after that fix (clean_07, stopped) wrote a partition placement
database of other content (87fb34dc) than every earlier run (f0e7f247). Its log is
equal to clean_06's but for the last step, the mirroring::

    < [INFO DPL-0022] HPWL after           209428.5 u
    > [INFO DPL-0022] HPWL after           209428.9 u

Written as DEF, 8 inverters in one area differ in orientation only. Four reruns of the
placement stage beside two other runs gave both outcomes, two each, and four with
set_thread_count 1 just ahead of optimize_mirroring gave f0e7f247 three times and
87fb34dc once. The legalized database before the mirroring was equal in every run
(bbb52c77). The mirroring therefore depends on state that the session's earlier
threaded steps leave behind, not on its own threads. It now runs in a session of its own
at one thread, from the legalized database (flow/place_finish.tcl, commit f548a13).

+-----------------------------------+-------+-------------------------------+
| Stage, as run                     | Runs  | place.odb                     |
+===================================+=======+===============================+
| partition, mirroring in session   | 4     | f0e7f247 (2), 87fb34dc (2)    |
+-----------------------------------+-------+-------------------------------+
| partition, one thread before it   | 4     | f0e7f247 (3), 87fb34dc (1)    |
+-----------------------------------+-------+-------------------------------+
| partition, own session, 1 thread  | 3     | 87fb34dc (3)                  |
+-----------------------------------+-------+-------------------------------+
| top, own session, 1 thread        | 2     | 2f011ba7 (2), as before       |
+-----------------------------------+-------+-------------------------------+

Four more runs of the mirroring alone, from the legalized database, also wrote equal
databases. The partition's later stages, the tree, routing and the ECO, had repeated in
every earlier run with equal inputs. The top's routing, ECO and final stages had never
had equal inputs twice, so the two clean runs that follow are their first test.
