.. ---------------------------------------------------------------------------
.. top_route_07.rst: far clock sinks of the top on leaf buffers of their own
.. ---------------------------------------------------------------------------

====================================================================
Run top_route_07: far clock sinks of the top on leaf buffers of their own
====================================================================

The top was rebuilt by make from its clock-tree stage, on the placement of
run top_route_06 and the route-stage views of the partition of run
part_route_05, with flow/clock_leaves.tcl added to the tree stage. Only the
tree stage's script and the top's settings changed; the partition's stages
read neither.

1 Cause
=======

Run signoff_08 left one miss that was not a tool row: clock-pin slew at TT,
110.3 ps against 60 ps at 10 of 2,398 register clock pins::

    slew/func/TT fail 110.26 ps (at most 60), u_axi_slave.core_reset_seen$_DFF_P_/CLK; 10 of 2398 pins over

The tree of that database was read net by net, with each sink's distance
from its driver. The tree builder builds the top's small trees (the AXI
clock's 94 sinks and the register capture clock's 47) as H-trees and hangs
up to 15 registers on each branch buffer near the hub's centre, some of them
far away: u_axi_slave.core_reset_seen at 115 um from its driver at
(153.3, 155.3) um, u_regs.access_address[12] at 93 um, ix_in_re[35] at
67 um. The partitions' clock pins hang on the core clock's macro tree in the
same way, 85 to 118 um from their driver, and saw 98 to 193 ps of slew,
which the sign-off's clock check does not count but which the partitions'
timing views do not model: their clock-to-output follows only the output
load. The placement estimate (M5 wire) read under 15 ps on all of them,
while the extracted wires read the figures above, so the tree stage cannot
judge these nets on its own estimate.

.. table:: Table 1. Clock sinks furthest from their driver, run signoff_08's database, slew at TT from its extraction

   ==========================================  ========  =========  =========
   Sink                                        Distance  Net sinks  Slew
   ==========================================  ========  =========  =========
   u_part2/clk                                 117.9 um  3          191.3 ps
   u_part3/clk                                 116.0 um  3          192.5 ps
   u_axi_slave.core_reset_seen                 115.1 um  11         110.3 ps
   u_axi_slave.prefer_write                    112.1 um  8          108.1 ps
   u_part1/clk                                 98.2 um   3          137.3 ps
   u_regs.access_address[12]                   93.4 um   13         95.4 ps
   u_part0/clk                                 85.0 um   2          98.7 ps
   ix_in_re[35]                                67.0 um   7          61.7 ps
   ==========================================  ========  =========  =========

2 Fix
=====

After the tree, flow/clock_leaves.tcl gathers each clock net's register and
partition clock sinks that lie more than 35 um from its driver into groups
no wider than 30 um, and puts a BUFx8 at each group's centroid, driven from
the same net (top_clock_reach, top_clock_group and top_clock_leaf_cell in
flow/settings.tcl). The port registers at the channel mouths keep the trunk
buffers that the tree stage gives them. This run placed 16 such buffers::

    clock_leaves: 1 sinks of clknet_leaf_0_clk at 118.0 um from its driver, buffer at (75.5, 235.5)
    clock_leaves: 3 sinks of clknet_2_3_0_u_regs.capture_clk at 93.3 um from its driver, buffer at (185.4, 77.6)
    clock_leaves: 2 sinks of clknet_3_4__leaf_axi_aclk_regs at 115.2 um from its driver, buffer at (121.3, 77.5)
    clock_leaves: 16 buffers for far clock sinks

The four partition clock pins each got one, at the corner of their notch.
The AXI clock's root then took 24 buffers for a gap of 415.2 ps, as in run
top_route_06.

3 Routing
=========

Global routing took 38 s with no overflow. Repair on the router's
parasitics added 17 slew buffers, 73 setup buffers and 377 hold buffers.
Detailed routing took 69 minutes at 8 threads (21.1 GB peak), beside a
partition DRC run of four threads, and ended with no violation:

.. table:: Table 2. Detailed routing violations by pass

   ====  ======  ======  =====  ====  ====  ====  ====
   Pass  0       1       2      3     4     5     6
   ====  ======  ======  =====  ====  ====  ====  ====
   Top   6,407   1,186   1,004  47    1     1     0
   ====  ======  ======  =====  ====  ====  ====  ====

.. table:: Table 3. Top stages of this run and of top_route_06, flow's timing (both corners loaded, scan_en free)

   ======================  ==================  ==================
   Stage                   This run            top_route_06
   ======================  ==================  ==================
   clock tree              -5.9 / -43.3 ps     -5.9 / -38.5 ps
   global route            -32.7 / -45.6 ps    -32.7 / -46.3 ps
   global route, repaired  +3.4 / -2.5 ps      +4.2 / -6.6 ps
   routed, extracted       -4.1 / -5.0 ps      -4.0 / -5.0 ps
   ======================  ==================  ==================

Each pair is setup / hold.

4 Clock-pin slew on the routed wires
====================================

The routing stage's own extraction, read at TT with the clocks propagated
(an STA session on route.odb and route.spef, not the sign-off), gives the
worst register clock pin 44.0 ps (profile_wdata[11], a register of the
capture clock's tree beside the profile memories), against 110.3 ps on
run signoff_08's database read the same way. The partitions' clock pins read
19.3 to 20.4 ps, against 98.7 to 192.5 ps. The same session on run
signoff_08's database gives that run's sign-off figures (110.3 ps at
u_axi_slave.core_reset_seen, 192.5 ps at u_part3/clk). The ECO stage follows
on this database (run top_eco_07).
