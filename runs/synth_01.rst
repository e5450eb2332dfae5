.. ---------------------------------------------------------------------------
.. synth_01.rst: cell counts of both levels against the plan
.. ---------------------------------------------------------------------------

=============================================
Run synth_01: cell counts of both levels
=============================================

Both levels were synthesized with flow/synth.tcl: no adder map, a
Kogge-Stone carry network, Booth multipliers, ABC with a 760 ps delay target
over the LVT, RVT and SLVT libraries, and flops on DFFHQN. The transform
width was set in a copy of the package under build/LEVEL/wN, and all six
runs used the same RTL.

.. table:: Table 1. Partition after synthesis

   =====  ==========  =====  ===========  ====  =========================
   Width  Std. cells  Flops  Area (um2)   SLVT  Against the plan (27,000)
   =====  ==========  =====  ===========  ====  =========================
   12     49,141      7,617  8,015        9.4%  1.82 times
   14     55,637      8,477  8,893        9.3%  2.06 times
   16     61,552      9,345  9,729        10.8% 2.28 times
   =====  ==========  =====  ===========  ====  =========================

Areas include the eight memories (1,302 um2). The locked cell limit is
54,000, twice the plan, and only width 12 stays below it; the package has
since been set to width 12.

The top's own logic, with the partitions as black boxes, stays well under
its plan of 16,000 cells:

.. table:: Table 2. Top after synthesis

   =====  ==========  =====  ===========
   Width  Std. cells  Flops  Area (um2)
   =====  ==========  =====  ===========
   12     9,845       2,397  2,777
   14     10,422      2,501  2,856
   16     11,011      2,605  2,936
   =====  ==========  =====  ===========

Areas include the four profile memories (1,404 um2).

Booth encoding of the multipliers (synth -booth) took an earlier netlist
from 67,724 to 63,619 cells and from 10,071 to 9,690 um2, so the flow keeps
it. A looser ABC delay target (1,500 ps) left the count unchanged.

About 6,000 of the cells at width 14 are inverters, most of them on flop
outputs: the kit's DFFHQN has only an inverted output, and the scan flop
SDFH the same, so a register that feeds another register directly (the FFT
delay lines above all) carries one.
