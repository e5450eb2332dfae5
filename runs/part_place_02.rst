.. ---------------------------------------------------------------------------
.. part_place_02.rst: partition placed at the derived side
.. ---------------------------------------------------------------------------

==============================================
Run part_place_02: partition placement timing
==============================================

The partition was placed at a side of 157.68 um with all 8,313 flops swapped
for scan flops and stitched into six chains of 1,385 and 1,386 flops, the
memories on the outer edges and the pins on the two notch edges. The run
reaches the placement target of -47 ps::

    worst slack max -34.9
    worst slack min 35.9
    tns max -241.7
    Total          3085541        463089           15.01%             0 /  0 /  0

The nine worst endpoints are the write masks of the four register files.
Each mask is one signal fanned out to 64 pins along the memory's pin edge,
and placement repair strings the fanout as a chain of 25 BUFx3 along that
edge. The path starts at the BIST engine's active flop:

.. table:: Table 1. Worst paths after placement

   =========  =====  ==================================================  =====================================
   Slack (ps) Cells  Startpoint                                          Endpoint
   =========  =====  ==================================================  =====================================
   -34.9      30     g_long_bist[0].u_bist.active                        u_history.u_macro/wmask_in[63]
   -34.5      29     g_short_bist[1].u_bist.active                       u_reorder_b.u_macro/wmask_in[63]
   -32.0      29     g_long_bist[1].u_bist.active                        u_overlap.u_macro/wmask_in[63]
   -5.3       20     u_equalizer.tap_current[7]                          u_equalizer.u_tap_product.im_pair[0][20]
   -4.8       21     u_fft_inv.g_stage[3].g_turn.u_rotate.factor[36]     u_fft_inv...u_rotate.g_general.k3_high[19]
   =========  =====  ==================================================  =====================================

The fix belongs in the register-file wrapper: register the write mask (or
the BIST select that steers it) in a few flops beside each memory, one per
eight or sixteen mask bits, so that no single net drives 64 pins. The same
pins also need 50 ps of hold, which the long chain makes hard to add. The
equalizer and inverse-FFT rotation paths have 20 to 21 cells between flops,
above the 12 to 14 that the design rules aim for.

Utilization over the L is 52.1% (56,391 standard cells, 8,350 um2, SLVT
11.1%, 2,453 taps and end caps). Global routing of the placed netlist has no
overflow and uses 15% of the M2 to M6 resources. Placement took 10 minutes
on four threads.
