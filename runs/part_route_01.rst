.. ---------------------------------------------------------------------------
.. part_route_01.rst: first routing of the partition
.. ---------------------------------------------------------------------------

==========================================
Run part_route_01: partition routed clean
==========================================

The width-12 partition of run part_place_04 was filled, routed globally and
routed in detail on M2 to M6 (flow/route.tcl, four threads). Detailed
routing converged to no violation in 88 minutes::

    [INFO DRT-0199]   Number of violations = 12233.
    [INFO DRT-0199]   Number of violations = 1452.
    [INFO DRT-0199]   Number of violations = 796.
    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 252897 um.
    Total number of vias = 510604.

The first pass's violations were M2 and M3 end-of-line and spacing errors
spread over the logic; M5 and M6 carry 2% of the wire, so the L has room to
spare above M4. Timing on wires extracted with the kit's rules, at SS with
propagated clocks, is

.. table:: Table 1. Partition timing by stage, width 12

   ===============  ========  ========  =========
   Stage            WNS (ps)  TNS (ps)  Hold (ps)
   ===============  ========  ========  =========
   placement        -39.6     -225.9    27.3
   clock tree       -4.2      -41.6     -68.8
   global route     -40.5     -3,693.7  -46.8
   detailed route   27.7      0.0       -35.9
   ===============  ========  ========  =========

The global router's estimate is pessimistic by some 70 ps; the extracted
wires meet setup everywhere. Hold does not yet pass: the worst endpoints
at SS are the SE pins of flops fed by scan_en, the first flops of the chains
behind scan_in, and the history memory's mask pins. The clock tree step's
hold repair stopped after 33 buffers on the mask pins (RSZ-0064), so the
input ports' hold was never repaired. The next run repairs hold after global
routing, with the mask pins left to the RTL fix of run part_place_02. Only
the slow corner was timed here.
