.. ---------------------------------------------------------------------------
.. verify_04.rst: the twiddle's valid pipeline set by reset, and the idle reset check
.. ---------------------------------------------------------------------------

================================================================
Run verify_04: the twiddle's valid pipeline set by a core reset
================================================================

A one-line fault in rtl/part/cdeq_twiddle.sv, line 157, was given to the bench
of commit 86e03d8: the reset value of valid_pipe changed from '0 to '1. The
sign-off's own bench (``signoff run signoff/cdeq_top.toml --only
lock,design,bench``) passed every run with the fault, 16 of 16 items. The fault
is not one of the sign-off's drawn mutants at either level. The bench now has a
check in run reset_core that fails with it. No RTL changed.

1 What the fault changes
========================

The fault is in the module's text, so it acts in both twiddles of all four
partitions. While rst_n_reg is low, the twiddle's out_valid is high. For the
five cycles (the twiddle's LATENCY) after each core reset, out_valid stays
high with no frame start.

- The forward twiddle's valid reaches the equalizers through the forward
  exchange. With position and the bank tag reset to 0, each equalizer reads
  tap bank A at words 1 and 2, so there are eight reads at the top, two a
  partition.
- The inverse twiddle's valid reaches the inverse reorder. That reorder writes
  positions 0 to 4 of buffer 1. By the reorder's write order, the second frame
  after the reset overwrites the buffer before it is read. This step was
  reasoned from the RTL and not simulated apart from the port traces below.

The data of the eight tap reads are not used. The partition still checks their
parity (Colac-CDEQ Specification, Section 9.1). By this reasoning, the fault reaches an output
only through PARITY_STATUS and ERROR.parity, and only when word 1 or 2 of tap
bank A holds bad parity at a core reset. The memories' contents before the taps
are first written are one such case.

The twelve runs of 86e03d8's bench were repeated in a scratch Verilator build,
with and without the fault, starting from zeros. That build took a behavioural
model of the kit's clock-gate cell. Every output of cdeq_top (the sample
outputs, the AXI outputs and scan_out) was written out at every change. The two
traces were identical in every cycle of all twelve runs. In these runs every
word that was read held its parity.

2 The check
===========

Run reset_core now ends with 64 core resets of four cycles each, made while no
frame is in flight, one for each word of tap banks A and B. Around each reset,
the bench's 32x46 model flips bit 0 of that word of the named bank, in every
partition, whenever the word is read. After each reset the bench waits 160
cycles, more than the 149 cycles that a frame start needs from the port to the
equalizers. It then checks two things:

- The access count of the 32x46 models has not moved. The count covers the
  coefficient memories too.
- PARITY_STATUS reads 0.

ERROR and PARITY_STATUS are read once more at the end. The run grows from
43,323 to 54,479 cycles.

Table 1 gives the outcome.

.. table:: Table 1. Run reset_core with and without the fault

   ===============================  ==========================  ==========================================
   Build                            Start                       Outcome
   ===============================  ==========================  ==========================================
   sign-off bench, 86e03d8's        sign-off's own              BENCH PASS, 16 of 16 items
   bench, with the fault
   sign-off bench, new bench,       sign-off's own              BENCH FAIL in reset_core alone (15 of 16
   with the fault                                               items): 64 resets with 8 accesses each;
                                                                PARITY_STATUS 0x00004444 (tap bank A of
                                                                every partition) for words 1 and 2
   scratch build, new bench,        zeros;                      BENCH PASS: 0 accesses, 0 parity errors
   without the fault                +verilator+rand+reset+1;    in all three
                                    +verilator+rand+reset+2
   scratch build, new bench,        zeros;                      BENCH FAIL: 64 resets with accesses, 2
   with the fault                   +verilator+rand+reset+1     with a parity error
   scratch build, new bench,        +verilator+rand+reset+2     BENCH FAIL: 64 resets with accesses, 64
   with the fault                                               with a parity error, from the random
                                                                contents of tap bank A alone
   ===============================  ==========================  ==========================================

The sign-off log of the failing run begins::

    fail run/test=reset_core: BENCH FAIL, after: error: 8 accesses to coefficient and tap memories after an idle core reset

3 Function checks with the new bench
====================================

``make -j 8 verify`` ran on the new bench without the fault, in 12 min 29 s.
It covers the model check, the lock, and the bench, coverage and mutants of
both levels. The figures are given in Table 2.

.. table:: Table 2. Function checks on the new bench

   =================  ==================================  ==================================
   Check              cdeq_top                            cdeq_part
   =================  ==================================  ==================================
   bench              PASS, 16 of 16 items, 163 s         PASS, 15 of 15 items, 138 s
   coverage           PASS, lines 99.6%, branches 98.4%   PASS, lines 99.7%, branches 98.0%
   mutants            28 of 30 (93.3%), 18 of 20 in       29 of 30 (96.7%), 18 of 20 in
                      control (90.0%), 739 s              control (90.0%), 500 s
   survivors          21, 26, 91, 105                     11, 96, 111
   =================  ==================================  ==================================

Both draws and every verdict in them are as in run verify_03 and run clean_08.
The partition's survivor 96 survived the new bench too. Run verify_02 gives
the read that it adds: a read of the synthesis coefficients in the first cycle
of a reset, which needs a read under way as the reset begins. An idle reset has
none.

4 Not run
=========

The sign-off's gatesim group was run with the new bench on the synthesized
partition of a clean clone of commit 4289702, built by ``make -j 8 check``
(``signoff run signoff/cdeq_part.toml --only gatesim``, six jobs, 384 s). On
files.synth, all twelve runs passed from three random starts and from all ones:
12 of the group's 13 items. Each of the four reset_core runs gave 64 idle
resets with no access and no parity error. The group failed as a whole on its
thirteenth item, because that build has no routed partition
(build/part/final.odb).

The following were not simulated with the new bench:

- the final netlists of either level;
- the top's synthesized netlist, which needs the partition's timing views.

The layout, the views and the sign-off figures of release 1.4 (run clean_08)
do not depend on the bench and were not rebuilt.
