.. ---------------------------------------------------------------------------
.. top_place_01.rst: first top placement and the partitions' OVERLAP shape
.. ---------------------------------------------------------------------------

=================================================================
Run top_place_01: four L-shaped partitions in OpenROAD and signoff
=================================================================

The first top placement used an early partition abstract (120.96 um side,
no timing view) to try how the tools read the L. The abstract carries the
full bounding box, obstructions on M1 to M6 over the L only, and an OVERLAP
obstruction of the L as its last statement.

No tool of the flow reads the OVERLAP shape. The kit's technology LEF has
its OVERLAP layer commented out, so OpenROAD and signoff's early run both
drop the statement::

    [WARNING ODB-0176] error: undefined layer (OVERLAP) referenced

The per-layer obstructions before it survive. Each step of the flow then
takes a partition's whole bounding box as occupied:

.. table:: Table 1. Tools against the partitions' notches

   ================  ===================================================  =========================================
   Step              Seen                                                  Taken
   ================  ===================================================  =========================================
   tapcell           cuts the hub's rows under the four bounding boxes    taps go in before any macro is placed
   pdngen            drops follow-pin rails of row pieces that a          rows run on under the profile memories,
                     partition's box encloses (PSM-0038 on 984 shapes)    whose taps move to their sides
   global_placement  fixed area 59,772 um2, hub read as full, then        partitions are cover cells while cells
                     GPL-0305 (RePlAce diverged)                          are placed
   check_placement   486 overlaps of hub cells with the partitions        recorded; sign-off reads the same way
   signoff --early   ODB-0176, OVERLAP dropped, sdc and constrained pass  n/a
   ================  ===================================================  =========================================

The top's rows come from a cross-shaped core (the hub and the four channels,
two rows clear of every partition edge), so no cell can land in a
partition's L whatever the tools read. A defined OVERLAP layer in a copy of
the technology LEF was tried in a scratch session: OpenROAD then reads the
shape, but the detailed placer's check still reports the four partitions
(DPL-0011), and signoff reads the kit's LEF. The placement check of the top
will therefore fail in sign-off while the partitions' boxes overlap the
hub's cells. That stays open until sign-off reads a technology LEF with the
OVERLAP layer, or the floorplan keeps the hub's cells out of the notches.
