.. ---------------------------------------------------------------------------
.. part_cts_01.rst: partition clock tree and the memories' write masks
.. ---------------------------------------------------------------------------

===================================================
Run part_cts_01: partition clock tree and hold repair
===================================================

The clock tree was built on the placed partition of run part_place_02 with
the clock wires estimated on M5, the memories' clock pins taken off before
the tree and put on the leaf net of their nearest ungated flop after it, and
the hold strips beside the memories' pin edges released. Repair then ran at
the SS and FF corners together, hold with a 10 ps margin first::

    [INFO RSZ-0046] Found 1539 endpoints with hold violations.
        0 |       0 |       0 |            0 |    +0.0% | -82.746 | -18954.746 | u_history.u_macro/wmask_in[1]
    final |      41 |      64 |            0 |    +2.0% | -74.332 | -1001.243 | u_history.u_macro/wmask_in[1]
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    worst slack max -4.9
    worst slack min -74.3
    tns max -53.2

Setup closed to within 5 ps once the clocks were propagated. Hold did not:
every remaining miss is a register-file write-mask pin, driven either by the
BIST engine's active flop through the buffer chain of run part_place_02 or
by the mask register of the overlap memory (overlap_wmask). A hold buffer on
those pins would break their setup, so repair leaves them. The RTL fix named
in part_place_02 (a few local mask registers beside each memory) removes
both. The tree has 1,146 buffers; utilization over the L is 54.9%
(61,278 cells), which confirms the side of 157.68 um.
