.. ---------------------------------------------------------------------------
.. part_place_04.rst: repair of the write-mask fanout at placement
.. ---------------------------------------------------------------------------

=====================================================
Run part_place_04: write-mask fanout and slew repair
=====================================================

Run part_place_03 missed the placement aim of -47 ps by 2.6 ps on the
register files' write masks: one flop drives 64 mask pins along a memory's
pin edge, and slew repair strings the pins as one chain of BUFx3 cells.
Two changes to the placement step's repair were tried on the same placed
width-12 netlist; both leave the RTL as it is.

.. table:: Table 1. Placement repair of the width-12 partition

   ===========================  ========  ========  =========  ========  =======
   Repair                       WNS (ps)  TNS (ps)  Hold (ps)  Cells     L util.
   ===========================  ========  ========  =========  ========  =======
   repair_design                -49.6     -279.4    27.5       50,003    51.4%
   fanout limit 16              -39.6     -225.9    27.3       50,484    51.4%
   repair_design -buffer_gain   -6.1      -103.3    32.1       59,439    58.7%
   ===========================  ========  ========  =========  ========  =======

Gain-based buffering builds trees on 17,474 nets and all but removes the
mask paths, but its 9,900 buffers push the cell count past the locked
ceiling of 54,000 and the utilization four points past the target. The
fanout limit splits only the nine nets over 16 loads, which include the mask
nets, and meets the aim at no cost in area::

    [INFO RSZ-0035] Found 9 fanout violations.
    [INFO RSZ-0038] Inserted 1056 buffers in 134 nets.
    worst slack max -39.6

The flow keeps the fanout limit. The remaining mask chains still set the
worst paths and the hold misses after the tree (run part_place_03); a few
local mask registers beside each memory, in the RTL, remove them.

After the clock tree (SS and FF, propagated clocks, 997 clock buffers),
setup is within 4.2 ps and the only hold misses are again the mask pins::

    worst slack max -4.2
    worst slack min -68.8
    tns max -41.6

Utilization over the L is then 54.1% (54,904 cells), the target.
