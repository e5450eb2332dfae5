.. ---------------------------------------------------------------------------
.. top_place_03.rst: top at width 12
.. ---------------------------------------------------------------------------

==================================
Run top_place_03: top at width 12
==================================

The top was placed again on the abstract and clock-tree views of the
151.20 um partition of run part_place_04: die 312.12 um, hub 160.92 um,
channels 9.72 um, six bumps a side from 31.06 um. The flow is that of run
top_place_02 (run 05 there) unchanged::

    top: partition side 151.20 um, channel 9.72 um, die 312.12 um, hub 160.92 um
    grid: 36 bumps each over a strap of their net
    grid: VDD on M8 covers 12.8% of the die
    worst slack max 0.1
    worst slack min 40.2
    Total          5630071        454903            8.08%             0 /  0 /  0

.. table:: Table 1. Top at widths 14 and 12

   =====  =========  ==========  ========  ========  =========  ========
   Width  Die (um)   Std. cells  WNS (ps)  TNS (ps)  Hold (ps)  Overflow
   =====  =========  ==========  ========  ========  =========  ========
   14     325.08     11,670      1.9       0.0       41.0       0
   12     312.12     11,034      0.1       0.0       40.2       0
   =====  =========  ==========  ========  ========  =========  ========

All 984 partition pins of the four copies lie on the top's M4 and M5 tracks,
and the floorplan check passes. Signoff's early run on the placed top passes
lock, taps, sdc, constrained and exceptions with a configuration that names
the partition's abstract and views. Top timing is with ideal top clocks and
the partitions' clock-tree views; the top's own tree and hold repair are not
run yet.
