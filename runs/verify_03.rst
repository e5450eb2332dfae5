.. ---------------------------------------------------------------------------
.. verify_03.rst: the five mutation survivors of the top on 989e149
.. ---------------------------------------------------------------------------

=========================================================
Run verify_03: the five survivors of the top on 989e149
=========================================================

The mutant check of cdeq_top on commit 989e149 caught 28 of 30 mutants and 17
of 20 in control logic, against bars of 85% and 70%. It left five survivors.
Three of them, 21, 91 and 105, are the mutants of run verify_02. Mutant 105 is
the one that verify_02 lists as 106, the same change at
rtl/part/cdeq_sp_arbiter.sv:33 in u_part3.g_sram[0] drawn under a new number.
The mutants 26 and 112 are new. Mutant 112 is reached by a profile
switch in mid-traffic from tap bank A to tap bank B, which no run made, and
run switch now makes one and fails with the mutant. Mutant 26 is not reached.

1 Survivors
===========

The mutants 26, 112 and 105 were applied by hand in a scratch copy of the RTL
(build/trace): 26 to every cdeq_fft_inv, 112 to every cdeq_equalizer, and the
change of 105 to every cdeq_sp_arbiter, which includes the instance of 91.
The twelve runs were repeated with every output of cdeq_top (the sample
outputs, the AXI outputs and scan_out) written out at every falling clk edge,
from the same start as the mutant check (+verilator+rand+reset+1). All five
survivors were then run in the mutant check's own netlist of 989e149, one at a
time, with the changed bench of Section 2. The outcome is given in Table 1.
"Same" means that every port was identical to the unmutated run in every
cycle of the twelve runs, including the sample values while out_valid is low.
Every run passed, except run switch with mutant 112.

.. table:: Table 1. The survivors of the top on 989e149

   =========  ================================  =====  ============================================
   Draw       Change                            Ports  Outcome
   =========  ================================  =====  ============================================
   21         field clock gate of u_part1's     same   Not reached, as in run verify_02, Section 3.
              configuration slave always open
   91, 105    arbiter grants a configuration    same   Not reached, as in run verify_02, Section 2.
              request over a datapath read
              (u_part1 tap bank B, u_part3
              analysis coefficients)
   26         u_part2.u_fft_inv.tag_slot[0]     same   Not reached (Section 3).
              keeps its value through reset
   112        u_part1's equalizer reads tap     same   Reached by a switch in mid-traffic from bank
              bank B at every even position            A to bank B. Run switch now makes one and
                                                       fails (Section 2).
   =========  ================================  =====  ============================================

2 Extra reads of tap bank B
===========================

With mutant 112, partition 1 reads tap bank B on every tap read, also while
bank A is active. The extra read data are not used, because the tap word is
taken from the bank of the frame. Their parity is checked, but whenever bank
A is active, bank B holds a complete profile, written with its parity, or the
zeros that a finished BIST leaves. Bank A becomes active only by a swap after
a copy into it, and the first selection after a core reset fills bank B. So
the mutant shows only as accesses to bank B, and these can meet the copy
engine when a switch in mid-traffic copies into bank B while frames are
equalized with bank A. A window access cannot meet them, because it is refused
unless the datapath is stopped and drained.

No run made such a switch. Run switch copied into bank A while bank B was
active, and the copies of run swap_busy into bank B ran while the input idled
after a partial frame and met no equalizer read, since that run passed with
the mutant in all four partitions. Run switch now switches a second time
after busy has cleared, to the same profile 2, so that the copy fills bank B
while bank A equalizes the rest of the traffic. The expected output is
unchanged, and after the datapath has drained the run checks that the second
swap has been made (active_bank back to its first value, active_profile 2,
bank_valid set, busy clear). The run is 20 cycles longer.

With mutant 112, run switch fails in the memory model of bank B, with every
port identical to the unmutated run. The lines below are from the check's own
netlist, and the mutant applied by hand to partition 1 alone gave the same:

.. code-block:: text

   error: cdeq_tb.dut.u_part1.u_tap_b.u_macro accessed in two consecutive cycles at 17771256
   run switch: 256 errors, 2432 output lines, 38 frames checked for latency, 21483 cycles
   20888 accesses to coefficient and tap memories checked, 256 of them in a cycle right after another
   BENCH FAIL

Without the mutant the run passes with 19,992 accesses checked, none in a row.

3 Frame tag held over a reset
=============================

The inverse FFT keeps the tags of two frames in flight in tag_slot, written
in turn at in_frame_start and read in turn at out_frame_start, and a core reset
clears both slot pointers. Mutant 26 leaves tag_slot[0] at its old value
through the reset, for example after a core reset in mid-frame while the
transform holds a tag. The slot is read only through out_tag, and the
synthesis reads out_tag only with out_frame_start. The frame-start pipeline of
the transform is reset and delays each in_frame_start by a fixed number of
cycles, so after a reset every out_frame_start follows its own in_frame_start,
which wrote the slot that it reads. The old value of tag_slot[0] is therefore
overwritten before it can be read. Run reset_core resets the core at six
points of a frame in flight and then plays further frames, and its ports were
the same with the mutant.

4 Figures
=========

The figures before are those of the CI check on 989e149. The figures after
come from ``signoff run`` on the changed bench, with ``--only
lock,design,bench`` at two threads and ``--only mutants`` at four threads.
They are given in Table 2, where the simulation time is the sum over the twelve
runs.

.. table:: Table 2. Function checks before and after

   ======================  ==========================  ==========================
   Figure                  cdeq_top                    cdeq_part
   ======================  ==========================  ==========================
   bench before            PASS, 16 of 16 items        PASS, 15 of 15 items
   bench after             PASS, 16 of 16 items        PASS, 15 of 15 items
   simulation before       9.5 s                       9.5 s
   simulation after        9.6 s                       9.4 s
   run switch before       21,463 cycles, 19,480       as cdeq_top
                           accesses checked
   run switch after        21,483 cycles, 19,992       as cdeq_top
                           accesses checked
   mutants before          28 of 30, 17 of 20          29 of 30, 18 of 20
   mutants after           28 of 30, 18 of 20          29 of 30, 18 of 20
   survivors after         21, 26, 91, 105             11, 96, 111
   ======================  ==========================  ==========================

Both draws are unchanged. At the top, mutant 112 is now caught by run switch,
and every other verdict is as before at both levels. The mutant checks took
702 s at the top and 366 s at the partition.

5 Not checked
=============

Gate-level simulation and coverage were not run with the changed bench. The
survivors 21, 26, 91 and 105 are shown unreachable by the reasoning above and
in run verify_02 and by the identical port traces of the twelve runs, not by
a proof. The port traces were taken from one start (+verilator+rand+reset+1)
only. Run switch was also repeated from all zeros and from a random start,
and it passed without mutant 112 and failed with it, with 256 accesses in a
row each time.
