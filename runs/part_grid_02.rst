.. ---------------------------------------------------------------------------
.. part_grid_02.rst: partition grid estimate with memory straps
.. ---------------------------------------------------------------------------

====================================================
Run part_grid_02: partition grid with memory straps
====================================================

The partition dropped 2.32% on VDD and 2.22% on VSS in run signoff_01, at the
tap memory u_tap_a on the west edge, against its 0.4% share. A memory draws
7 to 13 mA through its M4 supply bars, and with M5 pairs every 5.4 um one VDD
strap crossed a 6 um memory: 14 two-cut arrays onto the bars and two
two-cut arrays up to M6 carried all of it.

The grid now gives each memory M5 straps of its own, 0.216 um wide every
0.96 um, tied to every bar and to every M6 strap above, and draws the core's
M5 and M6 pairs every 2.7 um (flow/part_pdn.tcl). Over u_tap_a that is six
VDD straps, 84 arrays onto the bars and 30 four-cut arrays onto M6. The drop
was estimated with flow/grid_estimate.tcl (make grid-estimate
ESTIMATE_LEVEL=part), which places the cells of a placed database into the
grid, gives them the power of run signoff_01 with the specification's SRAM
figures, and feeds the partition from its M6 pin straps with the sign-off's
resistances.

.. table:: Table 1. Partition grid estimates at peak power, SS corner

   ==================  =============================  ===========  ===========  ========================
   Run                 Grid                           VDD          VSS          Worst place
   ==================  =============================  ===========  ===========  ========================
   part_grid_01        M5 5.4 um, one strap a memory  2.32%        2.22%        u_tap_a (sign-off's too)
   part_grid_01b       M5 5.4 um, memory straps       0.570%       0.415%       beside u_reorder_a
   part_grid_02        M5 2.7 um, memory straps       0.227%       0.191%       u_reorder_a, a leaf buffer
   ==================  =============================  ===========  ===========  ========================

The first row reproduces the sign-off's figures of run signoff_01 on its own
grid, within 0.01 mV. With the memory straps alone the worst point moved to
a group of hold buffers beside the reorder memory on the west edge (9.7,
129.3 um), 3.6 mV on VDD and 2.6 mV on VSS, over the 0.4% share. There the
memory's halo cuts the core's M5 straps and the rails carry the current
further. Halving the M5 pitch cut the rails' share by four. The estimate of
run part_grid_02 ran on the placed cells of run part_cts_05 (55,196
instances, 79.19 mW): 3.70 mW of the power file belongs to repair buffers of
run signoff_01 that the newer placement does not have. The routed
partition's sign-off drop is the judge::

    estimate: VDD worst drop 1.43 mV (0.227% of 0.63 V) at u_reorder_a.u_macro (4.18, 137.04), part cell
    estimate: VSS worst drop 1.20 mV (0.191% of 0.63 V) at clkbuf_leaf_260_clk_regs (120.37, 73.44), part cell

Memory straps that reach the die edge came out as supply pins there (nine M5
stubs in the abstract), so the grid step now removes every supply pin shape
that is not on M6.
