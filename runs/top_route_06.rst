.. ---------------------------------------------------------------------------
.. top_route_06.rst: top rails cut at the memories, tree in the hub
.. ---------------------------------------------------------------------------

==============================================================
Run top_route_06: top rails cut at the memories, tree in the hub
==============================================================

The top was rebuilt by make from its floorplan (commit e7482a4) on the
route-stage views of the partition of run part_route_05. Three causes read
from run signoff_06 were fixed before it.

1 Rails across the profile memories
===================================

The sign-off found 8 shorts, one for each rail net and profile memory::

    shorts fail 8 shorts: VDD to the obstruction of
      u_profile_store.g_profile[0].u_sram.u_macro on M2 at 115.852 95.310 um, ...

The rows of the hub run on under each memory, and pdngen lays the M1 and M2
rails along the rows, so every rail crossed the memory's M1 to M4
obstructions: 78 rail pieces per rail net and memory, each with its M1 to M2
via bar. A routing blockage over the memory, or rows cut at its halo, made
pdngen drop the rail pieces between the memory and the partition walls that
lie wholly inside a partition's bounding box, which left 1,000 tap and end
cells unconnected (PSM-0069). flow/top_pdn.tcl now cuts the rails after
pdngen: across the memory and its 1.08 um halo, each rail and its via bar
become one piece on either side::

    grid: 1304 rail pieces and 0 via stack shapes cut at the profile memories
    [INFO PSM-0040] All shapes on net VDD are connected.
    [INFO PSM-0040] All shapes on net VSS are connected.

2 Clock buffers in the channels
===============================

The top's clock-pin slew was 128.3 ps at TT at 49 pins (signoff_06). The
worst pin, ix_in_re[35], sat at (98.3, 208.4) um and was driven from a
level-4 branch buffer at (151.2, 149.3) um, 112 um away. Every buffer of
the top's trees stood in the channels: the tree builder keeps buffers off
placed macros (CTS-0201), and each partition's bounding box covers its
notch of the hub as well as its L. The top's tree is now built without
obstruction awareness and legalized into the hub's rows with the partitions
as cover cells (flow/cts.tcl). On placement parasitics at TT, the worst
register clock pin now reads 14.1 ps (fx_in_re[16], from a leaf buffer
9 um away), and the partitions' clock pins 31.9 ps.

.. table:: Table 1. Register clock arrivals of the core clock at SS, placement parasitics

   =========  =======  =======  =======  =======  =======
   Registers  Minimum  5%       Median   95%      Maximum
   =========  =======  =======  =======  =======  =======
   2,271      537.8    575.9    585.3    619.7    639.9
   =========  =======  =======  =======  =======  =======

The partitions' clock pins arrive at 285 to 311 ps, and their own trees add
about 290 ps, so their registers sit near the hub's median. The AXI clock
took 24 buffers at its root for a gap of 416.3 ps (27 in run top_route_05).

3 Top DRC markers on memory pins
================================

The 2,916 M4.W.3 and 20 M4.S.2 markers of signoff_06 lie inside the
partition copies, on the via pads that the partition's grid and router put
on its memories' M4 pins. The top's DRC draws the top's own memory as its
LEF pins, but the memories inside the partition as empty cells, so each pad
stands alone: 0.096 um tall, four times the minimum width (M4.W.3), or
0.036 um from a wire that the pin joins (M4.S.2). The partition's own
sign-off draws those pins and finds none. scripts/check_nested_pins.py
shows that every such marker lies on a pin of a memory inside a partition::

    nested_pins: PASS 2936 markers of rules M4.S.2, M4.W.3, each on a pin of a memory inside a partition

The item stays open as a 'tool:' row, with that check standing in.

4 Routing
=========

Global routing took 43 s with no overflow. Repair on the router's
parasitics added 17 slew buffers, 72 setup buffers and 332 hold buffers.
Detailed routing took 67 minutes at 8 threads (21.4 GB peak), the first of
it beside a CI run, and ended with no violation:

.. table:: Table 2. Detailed routing violations by pass

   ====  ======  ======  ====  ====  ====  ====  ====
   Pass  0       1       2     3     4     5     6
   ====  ======  ======  ====  ====  ====  ====  ====
   Top   5,163   1,059   825   23    1     1     0
   ====  ======  ======  ====  ====  ====  ====  ====

No pin stands within a micron of the south channel's walls, and the two M6
violations of run top_route_05 at s_axi_bresp[0] and [1] did not return.

.. table:: Table 3. Top stages of this run, flow's timing (both corners loaded, scan_en free)

   ======================  =============  =============
   Stage                   Setup          Hold
   ======================  =============  =============
   placement               +0.1 ps        +12.9 ps
   clock tree              -5.9 ps        -38.5 ps
   global route            -32.7 ps       -46.3 ps
   global route, repaired  +4.2 ps        -6.6 ps
   routed, extracted       -4.0 ps        -5.0 ps
   ======================  =============  =============

Hold repair at the tree stage stopped after 12 buffers (RSZ-0064, -80.1 ps
on fx_in_re[44] SI before it), and the repair at global routing took the
rest. The ECO stage follows on this database (run top_eco_06).
