.. ---------------------------------------------------------------------------
.. top_place_02.rst: top placement with the partitions' clock-tree views
.. ---------------------------------------------------------------------------

==========================================================
Run top_place_02: top placement, partition views and pins
==========================================================

The top was placed three times on the abstract of the 157.68 um partition
(die 325.08 um, hub 167.40 um, channels 9.72 um).

The first placement took the partition's timing view from its placed
database, before the clock tree. write_timing_model then measures the clock
through the unbuffered clock net of 8,300 flops, and the view's clock tree
path came out near 5 ns::

    u_part2/clk (cdeq_part)
    -4960.8 -4047.8   macro clock tree delay
    -4832.6   slack (VIOLATED)

The views are now written from the partition's clock-tree database, one
session a corner, with the clock tree path at 207 to 307 ps at SS.

The second placement met timing within 37 ps but left 10,623 global-routing
overflows, all within 75 um of the south edge: the AXI, reset and test pins
sat on M7 over the partitions' south arms, and the global router gives a
placed block no capacity on any layer over its L, M7 included (its M7
resources fell to 29% of the die, the share outside the four L shapes). So
these pins moved into the south channel, on M3, M5 and M7 in proportion to
their free tracks, and no top wire crosses a partition::

    worst slack max 1.7
    worst slack min 40.7
    Total          6106838        402469            6.59%             0 /  0 /  0

.. table:: Table 1. Top placement

   ====  ===================  ========  ========  ========  ========
   Run   Change               WNS (ps)  TNS (ps)  Hold (ps) Overflow
   ====  ===================  ========  ========  ========  ========
   02    pre-tree view        -4,832.6  -2.24e6   -4,831.6  8,268
   03    clock-tree view      -36.9     -93.6     40.7      10,623
   04    pins in the channel  1.7       0.0       40.7      0
   05    registers gathered   1.9       0.0       41.0      0
   ====  ===================  ========  ========  ========  ========

In run 04 the placer gathered everything at the hub's centre, the AXI slave,
register file and configuration engine included. Fence regions for them made
RePlAce diverge (GPL-0305, with or without timing-driven placement), so run
05 moves their registers after global placement: the control registers to a
band along the hub's south side below the profile memories, the input port
registers into the west channel's mouth and the output port registers into
the east one, and legalization and repair follow. Timing and routing demand
barely move (8.1% of the resources against 6.6%).

The top holds 11,670 standard cells (SLVT 6.4%) in a hub of 28,000 um2.
Timing of the top is with ideal top clocks; hold is not yet repaired.
The partitions' bounding boxes overlap the hub's cells as in run
top_place_01, and signoff's early run on this database passes (lock, taps,
sdc, constrained, exceptions).
