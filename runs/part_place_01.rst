.. ---------------------------------------------------------------------------
.. part_place_01.rst: first placed partition, side from the synthesis estimate
.. ---------------------------------------------------------------------------

=========================================================
Run part_place_01: partition side from the netlist estimate
=========================================================

The first placement sized the L from the synthesized netlist: cell area
with the scan flops' extra width, plus the eight memories, at 54% over the
L. The estimate gave a side of 164.16 um (a multiple of 2.16 um), far from
the plan's 120 um, because the netlist holds 57,974 cells against the 27,000
of the plan.

The placed partition came out smaller than the estimate, since repair
removed and downsized more than it added::

    partition: cells 9067.4 um2 with scan, memories 1302.3 um2, side needed 162.00 um
    check_floorplan: FAIL  utilization over the L 49.0% (target 54%)
    worst slack max -41.2
    tns max -260.0

The side was therefore derived again from the placed area (9,903 um2 with
taps and memories) and the few points that the clock tree and hold buffers
still add: 157.68 um, which run part_place_02 uses.

.. table:: Table 1. Before and after

   ===========  ========  ==========  =======  ========  =====  ========
   Side (um)    Netlist   L util.     WNS (ps) TNS (ps)  Hold   Overflow
   ===========  ========  ==========  =======  ========  =====  ========
   164.16       57,974    49.0%       -41.2    -260.0    22.6   0
   157.68       55,422    52.1%       -34.9    -241.7    35.9   0
   ===========  ========  ==========  =======  ========  =====  ========

The two runs used successive versions of the RTL, so the netlists differ by
about 2,500 cells. Timing is at SS with 5% derates (10% on the memories),
28 ps of setup uncertainty and ideal clocks.
