.. ---------------------------------------------------------------------------
.. part_place_03.rst: partition at width 12
.. ---------------------------------------------------------------------------

=========================================
Run part_place_03: partition at width 12
=========================================

The package moved to a transform width of 12, the width nearest the planned
cell count (Table 1 of run synth_01). At width 14 the partition grew by
7.8% in area from the synthesis estimate with scan to the clock tree with
hold buffers, so the side for width 12 was set from its estimate (8,616 um2
with scan and memories) and that growth, at 54% after the tree: 151.20 um.
The die of the top is then 312.12 um and the bump table has six bumps a side.

.. table:: Table 1. Partition at widths 14 and 12

   =====  =========  ==========  ========  =======  ========  ========  =========
   Width  Side (um)  Stage       Cells     L util.  WNS (ps)  TNS (ps)  Hold (ps)
   =====  =========  ==========  ========  =======  ========  ========  =========
   14     157.68     placement   56,391    52.1%    -34.9     -241.7    35.9
   14     157.68     clock tree  61,278    54.9%    -4.9      -53.2     -74.3
   12     151.20     placement   50,003    51.4%    -49.6     -279.4    27.5
   12     151.20     clock tree  54,456    54.1%    -5.6      -49.3     -78.2
   =====  =========  ==========  ========  =======  ========  ========  =========

At placement the width-12 partition misses the -47 ps aim by 2.6 ps, and
only on the register files' write masks::

    -49.6     30  g_long_bist[0].u_bist.active$_SDFFE_PN0P_/QN -> u_history.u_macro/wmask_in[63]
    -39.6     29  reorder_b_wmask[0]$_DFF_P_/QN -> u_reorder_b.u_macro/wmask_in[0]
    -32.5     29  g_short_bist[0].u_bist.active$_SDFFE_PN0P_/QN -> u_reorder_a.u_macro/wmask_in[63]

These are the fanout chains of run part_place_02, now also behind the mask
register of reorder B. The first datapath endpoint (-7 ps and better) lies in
the forward twiddle. After the tree, with the memories' clock pins on leaf
nets, setup is within 6 ps and the same mask pins hold the only hold misses.
Global routing of the placed partition has no overflow (14.5% of M2 to M6).
