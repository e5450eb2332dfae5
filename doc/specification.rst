========================
Colac-CDEQ Specification
========================

1 Design
========

Colac-CDEQ equalizes chromatic dispersion on one overlapped segment stream of a
coherent receiver. It is a modified DFT (MDFT) filter bank with 256 subchannels, a
two-tap-per-branch ELT prototype of length 512, staggering of real and imaginary parts,
and one complex tap per subchannel, as in the reference paper on MDFT filter banks for
chromatic-dispersion equalization (Sections 2 and 3.1). The hop is 128 samples, so one
frame of 128 new input samples is analysed, equalized and synthesized every 64 cycles
at two samples per cycle. The core clock is 1.0625 GHz.

The 256-point transforms are split radix-4 over four identical partitions (cdeq_part)
around a top (cdeq_top). Partition p holds the polyphase branches m = 4j + p
(j = 0 to 63), so it receives only input samples of residue p modulo 4 and produces only
output samples of residue p. It runs the analysis, a 64-point FFT and a twiddle. The
forward exchange in the top forms radix-4 butterflies across the four partitions, after
which partition q holds the 64 subchannels K = 64q + k (k = 0 to 63). Partition q
equalizes them and sends them to the inverse exchange. Partition p then applies the
inverse twiddle and a 64-point inverse FFT, which give its own 64 synthesis branches,
and runs the synthesis with overlap-add. The top also holds the distributor and merger
of the sample streams, the AXI4-Lite registers and four CD profile memories with the
engine that copies a profile into the partitions' tap banks.

The two levels are listed in Table 1. The planned cell counts are the estimates of
the architecture plan, and the counts after synthesis at width 12 come from run
synth_01.

.. table:: Table 1. Levels

   =========  ==========  ===================  =============  ===============  ===============================
   Level      Module      Instances            Planned cells  Synthesized      SRAMs per instance
   =========  ==========  ===================  =============  ===============  ===============================
   top        cdeq_top    1                    16,000 own     9,845 own        4 fakeram7_256x32
   partition  cdeq_part   u_part0 to u_part3   27,000 each    49,141 each      4 fakeram_32x46,
                                                                               2 fakeregfile_128x64,
                                                                               2 fakeregfile_64x64
   =========  ==========  ===================  =============  ===============  ===============================

The partition is hardened once and placed four times from one abstract. Its index p
comes from the static input part_index, tied at the top. The parameters in Table 2 are
defined in the package cdeq_pkg.

.. table:: Table 2. Parameters

   ====================  =====  ==================================================
   Name                  Value  Meaning
   ====================  =====  ==================================================
   TRANSFORM_WIDTH (W)   12     real and imaginary width inside the transforms,
                                12 to 16 accepted
   COEF_WIDTH            11     prototype coefficients and taps, signed, Q1.10
   SAMPLE_WIDTH          10     input I and Q, signed
   OUT_WIDTH             12     output I and Q, signed
   ACC_WIDTH             16     synthesis products and overlap state
   TWIDDLE_FRAC          12     twiddle fraction bits, twiddle parts 14-bit signed
   subchannels           256    hop 128 samples, prototype length 512
   ====================  =====  ==================================================

1.1 Transform width
-------------------

TRANSFORM_WIDTH is the parameter that moves the size most. It was set after the first
synthesis to the width whose cell count comes nearest the planned 27,000 cells per
partition. The partition counts of run synth_01 are given in Table 3, with areas that
include the eight memories (1,302 um2). Width 12 is the nearest to the plan and the
only width below the cell ceiling of 54,000, which is twice the plan. Its cost in
accuracy is given in Section 3.1.

.. table:: Table 3. Partition after synthesis by transform width (run synth_01)

   =====  ==========  =====  ==========  ===================
   Width  Std. cells  Flops  Area (um2)  Against the plan
   =====  ==========  =====  ==========  ===================
   12     49,141      7,617  8,015       1.82 times
   14     55,637      8,477  8,893       2.06 times
   16     61,552      9,345  9,729       2.28 times
   =====  ==========  =====  ==========  ===================

2 Filter-bank arithmetic
========================

This section defines the arithmetic bit-exactly. The reference model and the RTL
follow it, and the testbench compares every output sample with the model.

2.1 Operators
-------------

Every product and sum is computed at full width before it is rounded or saturated.
Rounding is half up by an arithmetic shift, and saturation clamps to a signed width::

   rnd(a, s) = (a + 2^(s-1)) >>> s     for s > 0,   rnd(a, 0) = a
   sat_b(a)  = min(max(a, -2^(b-1)), 2^(b-1) - 1)

A twiddle W_N^e = exp(-2 pi i e / N) is stored as the integer pair
(floor(4096 cos(2 pi e / N) + 0.5), floor(-4096 sin(2 pi e / N) + 0.5)). A product with
a twiddle is the exact complex product followed by rnd(., 12) and sat_W on each part.
For the twiddles 1, -1, j and -j this rule returns the exact product, except that a
negated -2^(W-1) saturates to 2^(W-1) - 1. The hardware may skip the multiplier for
these twiddles, but it must still saturate.

2.2 Frames and residues
-----------------------

The input stream x[n] has complex samples with 10-bit parts. In a continuous stream,
cycle t carries x[2t] on lane 0 and x[2t+1] on lane 1. Frame F is x[128F] to
x[128F + 127], and a frame starts on a cycle whose lane 0 holds its first sample.
Partition p receives the residue stream s_p[i] = x[4i + p], one sample every second
cycle and 32 samples per frame. Output samples at offsets r = 4j + p of an output frame
come from partition p.

2.3 Analysis
------------

Analysis frame F is computed once input frame F is complete. Its window is
x[128(F-3)] to x[128F + 127]. For branch m = 4j + p, on I and Q separately::

   v_m[F] = sat_W(rnd(HA[m] * x[128(F-3) + m] + HA[m+256] * x[128(F-1) + m], 20 - W))

In residue terms, v_j = HA[4j+p] * s_p[32(F-3) + j] + HA[4j+p+256] * s_p[32(F-1) + j]
before rounding. HA are the 11-bit analysis coefficients.

2.4 Forward FFT64
-----------------

Partition p computes Y_p[k] = sum over j of v_(4j+p) W64^(jk) with the radix-2^2
decimation-in-frequency flow below. The data d[0..63] enter in natural order of j.
There are three stage pairs t = 0, 1, 2 with block size B = 64 / 4^t. Inside a block,
position n = n1 (B/2) + n2 (B/4) + n3 with n1 and n2 in {0, 1} and n3 in [0, B/4).
Each radix-2 butterfly output of stage s is sat_W(rnd(sum, SH_F[s])), where s = 2t is
BF-I and s = 2t + 1 is BF-II. The steps of one stage pair are:

1. In BF-I, positions with n1 = 0 take a = d[n] and b = d[n + B/2] and give
   d[n] = a + b and d[n + B/2] = a - b.
2. Positions with n1 = 1 and n2 = 1 are multiplied by -j, and both parts are then
   saturated to W bits. Only a part equal to -2^(W-1) can overflow.
3. In BF-II, positions with n2 = 0 take a = d[n] and b = d[n + B/4] and give
   d[n] = a + b and d[n + B/4] = a - b.
4. Position n is multiplied by W_B^(n3 r) with r = 0, 2, 1, 3 for n1 n2 = 00, 01, 10, 11,
   by the twiddle rule. For t = 2 (B = 4) every twiddle is 1.

The flow then recurses into each quarter of the block. Final position n holds
Y[bitrev6(n)]. A single-path delay-feedback pipeline with delays 32, 16, 8, 4, 2 and 1
implements this flow, and reorder A returns the output to natural order of k.

2.5 Forward twiddle and exchange
--------------------------------

The MDFT needs a half-sample phase W512^K on subchannel K = 64q + k. Its W512^k part is
merged into the partition twiddle and its W8^q part into the projection of Section 2.6,
so it costs no multiplier. Partition p forms T_p[k] = Y_p[k] W512^((2p+1)k) by the
twiddle rule. The forward exchange gives partition q, for each k::

   X_q[k] = sat_W(rnd(sum over p = 0..3 of (-j)^(pq) T_p[k], SH_FX))

2.6 Equalizer and projection
----------------------------

Subchannel K = 64q + k of a frame with parity P is multiplied by its tap e_K, a complex
11-bit Q1.10 value, as z = sat_W(rnd(X_q[k] e_K, 10)). P is the frame's index within
its segment modulo 2, and the first frame of a segment has P = 0. The real branch is
selected when k + P is even and the imaginary branch otherwise. The selected branch
projects z onto a line through the origin, which is the MDFT staggering with the W8^q
phase folded in. The projection U_q[k] is given in Table 4, with
a = sat_W(rnd(z_re + z_im, 1)) and b = sat_W(rnd(z_im - z_re, 1)). The value -b is
saturated to W bits.

.. table:: Table 4. Projection in partition q

   =====  ==============  ==================
   q      Real branch     Imaginary branch
   =====  ==============  ==================
   0      (z_re, 0)       (0, z_im)
   1      (a, a)          (-b, b)
   2      (0, z_im)       (z_re, 0)
   3      (-b, b)         (a, a)
   =====  ==============  ==================

2.7 Inverse exchange and twiddle
--------------------------------

The inverse exchange gives partition p, for each k::

   Z_p[k] = sat_W(rnd(sum over q = 0..3 of (+j)^(pq) U_q[k], SH_IX))

Partition p then forms Z'_p[k] = Z_p[k] W512^(-(2p+1)k) by the twiddle rule.

2.8 Inverse FFT64
-----------------

Partition p computes u_(4j+p) = sum over k of Z'_p[k] W64^(-jk) as two interleaved
32-point decimation-in-time transforms and a final radix-2 stage. Reorder B delivers
stream position t = 0 to 63 with Z'[k], where k = 2 rev5(t >> 1) + (t & 1) and rev5
reverses five bits. A0 is the 32-point inverse DFT of the even k and A1 that of the
odd k.

Stages s = 0 to 4 are radix-2 butterflies inside each interleaved 32-point stream, with
a pair distance of 2^(s+1) stream positions. For sub-transform index o in [0, 2^s),
where a is the element of the pair that comes first in the stream::

   b'         = sat_W(rnd(b * W_(2^(s+1))^(-o), 12))
   X[o]       = sat_W(rnd(a + b', SH_I[s]))
   X[o + 2^s] = sat_W(rnd(a - b', SH_I[s]))

Stage 5 combines A0[o'] and A1[o'] at stream positions 2o' and 2o' + 1 with
b' = A1[o'] W64^(-o') by the twiddle rule::

   u[o']      = sat_W(rnd(A0[o'] + b', SH_I[5]))     at position 2o'
   u[o' + 32] = sat_W(rnd(A0[o'] - b', SH_I[5]))     at position 2o' + 1

Here u[j] stands for u_(4j+p). The output order is therefore j = 0, 32, 1, 33 and so on
to 31, 63, which pairs each synthesis branch with its partner 128 samples on.

2.9 Synthesis
-------------

For j = 0 to 31, the synthesis of partition p uses r = 4j + p, ua = u_r and
ub = u_(r+128) of frame F. The products are c(n, u) = sat16(rnd(HS[n] u, W - 8)) on
each part, and the state S1, S2 and S3 of each j (complex, 16-bit parts) is kept in the
overlap memory::

   y   = sat16(S1 + c(r, ua))
   out = sat12(rnd(y, 4))
   S1' = sat16(S2 + c(r + 128, ub))
   S2' = sat16(S3 + c(r + 256, ua))
   S3' = c(r + 384, ub)

The value out is the output sample at offset r of the output frame.

2.10 Prototype and scaling
--------------------------

HA and HS are both the ELT prototype h[n] = -1/(2 sqrt 2) + 0.5 cos((n + 0.5) pi / 256)
for n = 0 to 511, quantized as floor(1024 h[n] + 0.5). The coefficients are loaded
over AXI4-Lite, so the RTL does not depend on the prototype. The shift values are
listed in Table 5. They are localparams of cdeq_pkg, written as functions of W.

.. table:: Table 5. Shift values

   =================  ======  ===============  ======================================
   Step               Symbol  Package name     Shift
   =================  ======  ===============  ======================================
   analysis                   ANALYSIS_SHIFT   20 - W
   forward FFT        SH_F    FWD_FFT_SHIFT    1 at each of the six stages
   forward exchange   SH_FX   FWD_HUB_SHIFT    2
   equalizer tap              TAP_SHIFT        10
   q odd projection                            1
   inverse exchange   SH_IX   INV_HUB_SHIFT    0
   inverse FFT        SH_I    INV_FFT_SHIFT    0 at stages 0 to 3, 1 at stages 4 and 5
   synthesis product          SYNTH_SHIFT      W - 8
   output                     OUT_SHIFT        4
   =================  ======  ===============  ======================================

With unit taps the nominal gain is 2, so out = 2x. The analysis shift and the two
halvings at the end of the inverse FFT use the full range of the transform width. In
the model's equalizer study no stage saturates for full-scale 16QAM through profile 3
at any width from 12 to 16.

3 Equalizer arrangement
=======================

The equalizer works on one frame at a time. Each subchannel value is multiplied by its
tap and projected onto the real or imaginary branch that the parity of k + P selects.
No value is held from one frame to the next, so the two 64x64 memories of each
partition are plain reorder buffers. Reorder A follows the forward FFT and reorder B
precedes the inverse FFT.

The reference paper's arrangement (Figures 4 to 6) pairs frames instead. The real part
of frame 2l and the imaginary part of frame 2l + 1 form one complex value for the tap,
and the result is split back into the two frames. It was not adopted (Colac-CDEQ Design
Review, finding R2). With a tap that is the same on every subchannel, the per-frame
arrangement returns exactly the input times the tap, because the analysis is linear
over complex values and the projection reconstructs both x and jx. In the frame-pair
arrangement the imaginary part of the tap moves data between frames 2l and 2l + 1, so
even a frequency-flat phase tap breaks the reconstruction.

The model's equalizer study compares both arrangements in floating point with the ELT
prototype. With unit taps both reconstruct the input to -307.6 dB. Against an ideal
frequency-domain compensator, the per-frame arrangement reaches -34.8 dB at 100 ps/nm
and -25.3 dB at 420 ps/nm, while the frame pair stays between -1.1 and -0.6 dB. Through
the 420 ps/nm profile the worst aliased image is -22.4 dB for the per-frame arrangement
and +2.3 dB for the frame pair. The per-frame arrangement is therefore the alias-free
one, and the design uses it.

3.1 Accuracy
------------

The figures in this section come from the model's equalizer study
(``python3 model/study_equalizer.py``). The four CD profiles compensate 0, 100, 210 and
420 ps/nm at 1550 nm for a carrier sampled at 68 GSa/s, which gives a subchannel
spacing of 265.6 MHz. Fixed-point figures use the shift values of Table 5.

The reconstruction error with unit taps, for dispersed full-scale 16QAM, is given in
Table 6. The fixed-point rows use the taps of profile 0, whose real part is 1023/1024.

.. table:: Table 6. Reconstruction error with unit taps

   ==============================================  ========
   Path                                            Error dB
   ==============================================  ========
   float, direct MDFT, per-frame                   -307.6
   float, direct MDFT, frame pair                  -307.6
   float, radix-4 split                            -307.4
   float, radix-4 split, Q1.10 prototype           -63.6
   fixed point, W = 12                             -29.7
   fixed point, W = 14                             -41.7
   fixed point, W = 16                             -51.5
   ==============================================  ========

The error against an ideal frequency-domain CD compensator is given in Table 7 for each
profile. The largest dispersion that stays below -25 dB both in floating point and at
W = 14 is 430 ps/nm, just above profile 3. At the chosen width of 12, profile 3 reaches
-23.9 dB.

.. table:: Table 7. Error against an ideal CD compensator, dB

   =======  =====  =========  ==========  ===========  ===========
   Profile  ps/nm  Per-frame  Frame pair  Fixed W=12   Fixed W=14
   =======  =====  =========  ==========  ===========  ===========
   0        0      -305.1     -305.1      -38.8        -50.1
   1        100    -34.8      -1.1        -28.6        -34.0
   2        210    -29.7      -0.8        -26.6        -29.4
   3        420    -25.3      -0.6        -23.9        -25.2
   =======  =====  =========  ==========  ===========  ===========

The aliasing test sweeps a tone at (K + 5/16) / 256 of the sample rate over every
subchannel K and records the strongest image and the total of all images. The results
are given in Table 8. With unit taps both arrangements are alias-free to floating-point
precision.

.. table:: Table 8. Aliased components

   ============================  ==============  ==============
   Arrangement and taps          Worst image dB  Worst total dB
   ============================  ==============  ==============
   per-frame, unit taps          -247.2          -239.0
   frame pair, unit taps         -247.2          -239.0
   per-frame, profile 3          -22.4           -20.0
   frame pair, profile 3         +2.3            +3.5
   ============================  ==============  ==============

The signal-to-error ratio of the fixed-point chain against the floating-point model is
given in Table 9 for each width. The input is 64 frames of 16QAM dispersed by
430 ps/nm and scaled so that its largest part is 511, equalized with profile 3. The
arithmetic column compares with a floating-point model that uses the same Q1.10
coefficients and taps, and the total column with the unquantized prototype and taps.
No stage saturates at any width. Each bit of width adds about 6 dB, and the output
rounding alone limits the ratio to about 59.3 dB.

.. table:: Table 9. Fixed point against floating point, 16QAM through profile 3

   =====  =============  ========
   W      Arithmetic dB  Total dB
   =====  =============  ========
   12     29.5           29.4
   13     35.4           35.4
   14     41.4           41.4
   15     47.2           47.0
   16     52.6           51.9
   =====  =============  ========

4 Segments, delay and fill
==========================

The output frame emitted with input frame F holds the equalized signal delayed by 384
samples, that is the equalized input frame F - 3, and it is marked valid exactly when
frame F is payload. The block's valid output is therefore the equalized stream delayed
by 384 samples plus the pipeline latency of Section 10.1. The 128 samples of an output
frame leave at two per cycle in time order over 64 consecutive cycles.

The delay comes from the filter bank. An output sample of frame F - 3 is the
overlap-add of four synthesis frames, F - 3 to F, and each of them comes from an
analysis window of four input frames. The sample therefore depends on input frames
F - 6 to F, which are three frames of look-ahead and three frames of history. A
segment needs six frames of its own before the first output that depends on nothing
else, so a frame is marked valid only when its index f within the segment is at least
6 and in_prelude is clear for it.

A segment's valid outputs cover its payload positions shifted back by 384 samples. A
segment of N frames with a prelude of L frames (L at least 6) gives valid output
frames that hold input frames L - 3 to N - 4 of the segment. Its last three frames are
never output as valid, because their look-ahead lies in the next segment. Segments and
preludes are whole frame pairs. The port-level rules, including segment starts in
mid-frame or on an odd frame, are given in Colac-CDEQ Interface, Sections 2 and 7.

5 Clocks and modes
==================

The clocks are listed in Table 10. Both clock ports are driven from the chip's clock
divider with rising edges aligned, so the two domains are timed together as related
synchronous clocks and no synchronizer sits between them.

.. table:: Table 10. Clocks

   ========  ========  =====================  ==================================
   Clock     Port      Period (func)          Use
   ========  ========  =====================  ==================================
   clk       clk       941 ps (1.0625 GHz)    samples, transforms, exchanges,
                                              core registers, copy engine, BIST,
                                              partitions
   axi_aclk  axi_aclk  1,882 ps               AXI4-Lite slave and its half of the
                       (531.25 MHz, clk / 2)  cross-domain handshake
   ========  ========  =====================  ==================================

Scan shift runs both clocks at 10 ns (100 MHz). The sign-off modes are func, which holds
scan_en and test_mode at 0, and shift, which holds test_mode at 1 and leaves scan_en
free, so that the paths from scan_en are timed against the shift clock (Colac-CDEQ
Interface, Section 3). Setup uncertainty is 28 ps and hold uncertainty 8 ps in both
modes. Every flip-flop is on a scan chain, and every clock gate is an ICGx1_ASAP7_75t_R
cell inside the wrapper cdeq_clock_gate, whose test enable is scan_en. At least the BIST
engines and the wide configuration registers are clock-gated. The block has 28 scan
chains. Chains 0 to 3 are in the top, and chain 4 + 6p + c is chain c of partition p.
The width-12 partition of run part_place_04 has six chains of 1,269 and 1,270 flops.

A request that crosses between the domains uses a four-phase level handshake (req,
ack) between the AXI slave and the register block in the clk domain. The requester
holds address and data stable while req is high.

6 Resets
========

Each domain has its own active-low reset, rst_n for clk and axi_aresetn for axi_aclk.
The chip's reset controller asserts and releases each one on an edge of its own clock,
so both are synchronous inputs. rst_n lasts at least two clk cycles and axi_aresetn at
least one axi_aclk cycle. Every flip-flop has a synchronous reset or none, and no
flip-flop has an asynchronous reset, because no ASAP7 scan flop has one. Datapath units
reset only their control state.

rst_n is registered at its port and distributed as a pipelined reset that reaches every
stage before the first data that follows it. The partitions receive rst_n from the top
and register it again at their boundary. axi_aresetn is not registered at its port. The
AXI slave takes it directly as the synchronous reset of its flops and of its SCRATCH
clock-gate enables, within the port's budget. The logic behind each port therefore
leaves reset in time to take a transfer in the first cycle after the reset is released.
Because the reset front travels down the pipeline beside the data, output samples that
are already past it keep leaving, with their correct values, for at most 16 cycles after
rst_n falls.

Each domain also sees the other domain's reset. The AXI slave sees the core reset
through one register of rst_n clocked by axi_aclk, and it also takes rst_n as sampled at
the same edge into the readies of core accesses. The clk domain sees the AXI reset
through the AXI slave's register of axi_aresetn, the only register of that reset,
because axi_aresetn carries the AXI4-Lite input budget of 1,035 ps, which a capture on
a 941 ps clk edge cannot meet.

A reset of one domain alone has the effect given in Table 11. The outcomes at the ports
are listed in Colac-CDEQ Interface, Section 7.

.. table:: Table 11. Reset of one domain

   ============  ===========================================  =========================
   Reset         Clears                                       Keeps
   ============  ===========================================  =========================
   rst_n         datapath control (in-flight frames are       SRAM contents, AXI slave,
                 flushed), RUN, bank_valid, busy, the copy    AXI-domain registers
                 engine, BIST state, every core register
   axi_aresetn   AXI slave and AXI-domain registers, the      datapath, core registers,
                 AXI half of a request in flight              copy engine, BIST
   ============  ===========================================  =========================

While the core is in reset, the AXI slave holds ready low for accesses to core resources
and serves its own registers. Because it computes those readies from rst_n as sampled at
the same axi_aclk edge as well as from its register of rst_n, no ready for a core access
rises at an edge at which it sees the core reset. A core access presented during the
reset is accepted once the slave sees rst_n high, at the latency of Colac-CDEQ
Interface, Table 8, and answered OKAY. A core access that the AXI slave had accepted
when it sees the core reset ends with SLVERR. A core access that the AXI slave has
accepted and not yet answered when the clk domain sees an AXI reset completes its
register or memory operation but returns no acknowledge, so it cannot answer a later
access. After a core reset, out_valid stays low until software selects a profile and
sets RUN again.

7 Run control
=============

The datapath is started and stopped by the RUN bit of the CTRL register. It starts at
the first valid in_seg_start at which RUN = 1, bank_valid = 1 and busy = 0 hold, and
the segment's first frame pair begins there. Samples before it are dropped and
counted in DROP_COUNT. A segment that is under way when RUN is set is therefore never
joined in the middle.

The datapath stops at a frame-pair boundary at which RUN reads 0. A boundary is reached
once a frame with parity 1 has been received, and at each in_seg_start, including one
that cuts a pair short (in mid-frame or on the first sample of an odd frame). With RUN
clear at an in_seg_start that cuts a pair short, the datapath stops there and drops and
counts the new segment, and ERROR.seg_misaligned or ERROR.seg_odd is still set for that
start. The stream stays at a boundary while the input is idle before the next pair, so
RUN cleared during such a gap stops the datapath at once. The rest of that segment is
then dropped and counted, and the datapath starts again only at the next in_seg_start
after RUN has been set again.

The frames already accepted flow out. STATUS.drained is set DRAIN_CYCLES = 1,024 cycles
after the last accepted sample, which is more than the 376 cycles that the last output
frame needs to leave (Section 10.1). While the datapath is stopped and drained,
out_valid is low.

PAIR_COUNT counts the frame pairs completed since the datapath started. A pair is
counted when its parity-1 frame has been received, and a pair that a segment start
cuts short is not counted.

8 Profile switching
===================

Each partition has two tap banks, A and B. The active bank equalizes, and the standby
bank receives the next profile. After a core reset bank A is active and bank_valid is
clear, so the first profile is copied into bank B. A write to PROFILE_SELECT sets busy
and starts the copy engine, which reads the 256 taps of the chosen profile, rounds each
part from Q1.15 to Q1.10 with saturation, adds parity and writes partition q's standby
bank over its configuration bus with the taps K = 64q to 64q + 63::

   t11 = sat11(rnd(t16, 5))

With the datapath stopped and drained, busy clears 776 clk cycles after s_axi_bvalid of
the PROFILE_SELECT write rises (RTL simulation at width 12). The copy reads the profile
memory in every second cycle, so a profile window access finds a free cycle in between.
When the copy is complete, the banks are swapped by one of these rules:

- If the datapath is stopped and drained, the swap is immediate. The standby bank
  becomes active, bank_valid is set, busy clears and SWAP_PAIR reads 0.
- If the datapath is running, every frame from the next frame with parity 0 onwards
  carries the new bank in its tag, so no frame pair mixes two profiles and the swap
  falls on the same pair in all four partitions. SWAP_PAIR takes the value of
  PAIR_COUNT when the first frame carrying the new bank is accepted, which is the index
  of the first pair equalized with the new bank. Busy clears once three conditions hold:
  1,024 cycles have passed since the swap, a frame accepted after the swap has received
  its last sample at the input and 192 further cycles have passed, and every partition
  reports that its equalizer has started a frame with the new bank. The reports are
  levels that keep the bank of the last frame equalized, so after a core reset (bank A)
  or swaps made while stopped they can name the new bank before any frame carries it.
  Frames accepted after the swap carry the new bank, and a frame's bank reaches the
  reports 151 cycles after its last sample (bench runs workload and switch), because the
  datapath has no stall after the input. The frame of the second condition is the swap
  frame, or the first later frame that is completed if an in_seg_start discards it. Gaps
  in in_valid therefore only delay the clear. A swap frame sent without gaps ends 64
  cycles after the swap, so the 1,024-cycle hold decides the clear there. If the
  datapath stops and drains first, busy clears then. Otherwise it stays set until a
  frame accepted after the swap has been completed.
- If the datapath stops before such a frame, the swap is made once it has drained, as
  for a stopped datapath.

While busy is set, a further PROFILE_SELECT and a write to the profile being copied end
with SLVERR. The datapath does not start while busy is set, so after a profile is
selected on a stopped datapath it starts only after the swap and never runs with a
bank that is still being written.

9 Memories
==========

The memories are listed in Table 12. Each sits behind a wrapper that holds its BIST
multiplexer.

.. table:: Table 12. Memories

   ======================  ===================  ================  =====================
   Memory                  Macro                Wrapper           Content
   ======================  ===================  ================  =====================
   analysis coefficients   fakeram_32x46        cdeq_sram_32x46   HA of branches 4j + p
   synthesis coefficients  fakeram_32x46        cdeq_sram_32x46   HS of branches 4j + p
   tap banks A and B       fakeram_32x46 (2)    cdeq_sram_32x46   taps of K = 64q + k,
                                                                  two per word
   analysis history        fakeregfile_128x64   cdeq_rf_128x64    128 residue samples
                                                                  (input frames F - 3
                                                                  to F)
   synthesis overlap       fakeregfile_128x64   cdeq_rf_128x64    S1, S2, S3 of each j
   reorder A and B         fakeregfile_64x64    cdeq_rf_64x64     two frames each,
                           (2)                                    ping-pong
   CD profiles 0 to 3      fakeram7_256x32 (4)  cdeq_sram_256x32  one profile each,
                           in the top                             Q1.15 taps
   ======================  ===================  ================  =====================

Each half-word of a 32x46 memory holds two 11-bit values and an even parity bit, the
XOR of the 22 value bits. The half-word layouts are given in Colac-CDEQ Interface,
Section 5. The datapath reads a 32x46 memory at most every second cycle, and a
configuration access takes a cycle that the datapath leaves free. A half-word write is
a read-modify-write, because the macros have no write mask. In the register files,
read and write clocks are both clk, and a read of a word written in the same cycle
returns the old data.

9.1 Parity
----------

The partition checks both parity bits of every datapath read of its four 32x46
memories. A mismatch sets the bit of that partition and memory in PARITY_STATUS and
the parity bit of ERROR. The datapath goes on with the value as read.

9.2 Memory BIST
---------------

Every SRAM has its own March C- engine (up w0, up r0 w1, up r1 w0, down r0 w1,
down r1 w0, up r0) with all-zeros and all-ones word backgrounds. A write to BIST_CTRL
starts all 36 engines in parallel. STATUS.bist_done is set when all have finished, and
one fail bit per SRAM is kept in BIST_FAIL_PART and BIST_FAIL_TOP. BIST starts only
while RUN is clear, the datapath is drained, busy is clear and no BIST runs. A start
clears bank_valid, because every SRAM's contents are undefined after the BIST, and
software reloads the coefficients and selects a profile before it sets RUN.

An engine takes 10N + 2 cycles on a single-port memory of N words and 6N + 2 cycles on
a register file, whose read and write ports work in the same cycle. The durations are
given in Table 13. A partition's BIST ends 772 cycles after its cfg_bist_start, set by
its 128x64 register files, and the block's BIST is set by the profile memories.
STATUS.bist_done is set 2,562 clk cycles after s_axi_bvalid of the BIST_CTRL write rises
(RTL simulation at width 12).

.. table:: Table 13. BIST duration per engine

   ==================  =====  ============  ==========
   Macro               Words  Port type     clk cycles
   ==================  =====  ============  ==========
   fakeram_32x46       32     single-port   322
   fakeregfile_128x64  128    1R1W          770
   fakeregfile_64x64   64     1R1W          386
   fakeram7_256x32     256    single-port   2,562
   ==================  =====  ============  ==========

10 Pipeline
===========

A frame moves through the stages in Table 14. Every stage is a free-running pipeline
that shifts every cycle, idle cycles included, so in-flight data always flushes out. A
frame is 64 consecutive valid cycles with frame_start on the first, and frames may be
separated by idle cycles. The latency of each stage is the LATENCY localparam of its
module, in clk cycles from the frame_start at its input to the frame_start at its
output. The analysis counts from the frame's last sample, and the top's stages from
port to port. Each exchange takes 4 cycles, from a partition's output register to a
partition's input register (hub input register, butterfly register, hub output
register, partition input register), against a limit of 5.

.. table:: Table 14. Pipeline stages

   =================  ==============  =========  =======  ==========================================
   Stage              Module          Where      Latency  Work
   =================  ==============  =========  =======  ==========================================
   input register,    cdeq_top        west,      5 (6)    two samples per cycle, frame tagging, four
   distributor                        hub edges           samples of two cycles to one sample per
                                                          partition, equal stages for all
   analysis           cdeq_analysis   partition  7        history write, coefficient read, two
                                                          complex-by-real products per branch
   forward FFT64      cdeq_fft_fwd    partition  75       radix-2^2 single-path delay feedback,
                                                          bit-reversed output
   reorder A          cdeq_reorder    partition  53       bit-reversed to natural k
   forward twiddle    cdeq_twiddle    partition  5        W512^((2p+1)k)
   forward exchange   cdeq_top        hub        4        radix-4 butterfly over four partitions
   equalizer          cdeq_equalizer  partition  8        tap read, complex product, projection
   inverse exchange   cdeq_top        hub        4        radix-4 butterfly over four partitions
   inverse twiddle    cdeq_twiddle    partition  5        W512^(-(2p+1)k)
   reorder B          cdeq_reorder    partition  46       natural k to the inverse FFT order
   inverse FFT64      cdeq_fft_inv    partition  86       two interleaved 32-point transforms and
                                                          a radix-2 stage, output 0, 32, 1, 33
   synthesis          cdeq_synthesis  partition  8        two products per branch, overlap-add
   merger             cdeq_top        east       3 (4)    four partitions to two samples per cycle
   =================  ==============  =========  =======  ==========================================

The distributor takes 6 cycles instead of 5 for the first cycle of a frame, and the
merger 4 instead of 3 for the offsets 4j + 2 and 4j + 3. The synthesis issues sample j
of its frame 8 + 2j cycles after its frame start.

SRAM outputs are registered before any arithmetic, and products are split across
stages, so that paths stay within about 12 to 14 logic levels at the SS corner. The
frame tag (payload, first, parity, bank) travels with frame_start through every stage.
It crosses each exchange inside the partition, held from the exchange output's
frame_start to the next exchange input's frame_start, because the hub latency is far
below one frame.

10.1 Latency and throughput
---------------------------

The bench's workload run measures one frame every 64 cycles (cycles_per_frame = 64) and
latency_cycles = 568. The bench counts latency_cycles for every output frame whose input
frames F - 3 to F arrived back to back without gaps, from the clk cycle that presents
the first sample of input frame F - 3 on ``in_`` to the cycle that presents the first
sample of the output frame on ``out_``. That output frame holds the equalized frame
F - 3, so 568 cycles is the latency of every sample from the input port to the output
port in a continuous stream. It is made of 192 cycles of filter-bank delay (384 samples
at two per cycle) and 376 cycles of pipeline latency, counted from the first input
cycle of frame F. Of these, 63 cycles bring in the rest of frame F and 313 cycles run
from its last input cycle to the first output cycle.

The value is the same for every such frame of the run. With or without gaps in
in_valid, the bench also checks that every output frame leaves a constant number of
cycles after the last input cycle of its frame F.

11 Floorplan
============

The block is square. Samples enter on the west edge and leave on the east, and
AXI4-Lite is on the south. Each partition's bounding box is a square of side S with a
square of side S/2 notched out at one corner, which gives an L. The four copies are
mirrored as in Table 15 so that the notches form the central hub, of side S + c, where
c is the channel between partitions.

.. table:: Table 15. Partition placement

   ==========  ===========  ===========
   Instance    Orientation  Position
   ==========  ===========  ===========
   u_part0     R0           south-west
   u_part1     MY           south-east
   u_part2     MX           north-west
   u_part3     R180         north-east
   ==========  ===========  ===========

11.1 Sizes
----------

The side S is a multiple of 2.16 um, the common period of the rows (0.27 um, an even
count) and of the M4 and M5 pin tracks (0.048 um), so that all four mirrored copies
keep their rows and pins on the top's grid. S was chosen so that the utilization over
the L after the clock tree is 54%. It was set from the width-12 estimate with scan and
memories (8,616 um2) and the growth of 7.8% from that estimate to the clock tree with
hold buffers that the width-14 partition showed, which gives 151.20 um (run
part_place_03). After the clock tree the partition of run part_place_04 uses 54.1% of
the L. The channel is a whole number of row pairs, and with it 2S + c lies 0.024 um off
the 0.048 um track pitch, as the mirrored copies' pins need. The sizes are given in
Table 16.

.. table:: Table 16. Sizes (runs part_place_04 and top_place_03)

   ==============================  ==========  ====================================
   Quantity                        Value       Derivation
   ==============================  ==========  ====================================
   side S                          151.20 um   70 x 2.16 um
   notch                           75.60 um    S / 2
   L area                          17,146 um2  0.75 S^2
   partition macro area            1,302 um2   4 x 6.08 x 11.2, 2 x 8.36 x 33.6,
                                               2 x 8.36 x 28.0 um
   channel c                       9.72 um     18 row pairs, limit 10 um
   hub side                        160.92 um   S + c
   die side                        312.12 um   2S + c
   bumps                           36          six per side at 50 um pitch, the
                                               first at 31.06 um
   ==============================  ==========  ====================================

The layout results at width 12 are given in Table 17. Timing is at the SS corner with
5% derates and 28 ps of setup uncertainty, and hold is the worst of SS and FF. The
partition's figures are estimates, because the SRAM models have a typical corner only.
Placement and clock-tree figures are estimated from placement, routed ones from the
extraction of the routed database.

.. table:: Table 17. Layout results at width 12

   ========================  =============  ==========  =======  ========  ========  =========  ========
   Level and stage           Run            Std. cells  L util.  WNS (ps)  TNS (ps)  Hold (ps)  Overflow
   ========================  =============  ==========  =======  ========  ========  =========  ========
   partition, placement      part_route_04  --          --       -4.6      -23.7     +40.7      0
   partition, clock tree     part_route_04  --          --       -4.5      --        +7.6
   partition, routed         part_route_04  55,836      53.2%    +12.1     0.0       +4.4       0
   partition, ECO            part_eco_04    53,584      --       +12.1     0.0       +10.0      --
   top, placement            top_route_04   11,420               -16.8     -21.7     +12.9      15
   top, clock tree           top_route_04   --                   -2.1      --        -24.7
   top, global route         top_route_04   --                   -54.7     --        +12.0      12
   top, routed (first pass)  top_route_01   14,960               -35.4     -354.9    -45.9      0
   ========================  =============  ==========  =======  ========  ========  =========  ========

Nets that fan out along a memory's pin edge are split at placement (section 11.3), which
took the partition's placement slack from -39.6 ps to -4.0 ps with the RTL unchanged
(run part_place_05). Routing repairs setup and hold on the global router's guides
before detailed routing, and the routed partition met setup by 12.1 ps and hold by
4.4 ps at the sign-off (runs part_route_04 and signoff_02). After the ECO stage it meets
hold by 10.0 ps and passes its sign-off (runs part_eco_04 and signoff_04). The
partition's routed and ECO hold figures are the sign-off's, one corner at a time. The
top's rows for placement, clock tree and global route come from its rebuild on the
routed partition (run top_route_04), whose global-route row is read on the router's
parasitics after repair, and its routed row from the first full pass.

11.2 Pins and placement
-----------------------

The partition's ports sit on its two notch edges only, and each edge carries its pins
on one layer. The vertical notch edge uses M4 and the horizontal one M5, and S, the
notch and the channel are chosen so that the mirror axes map those layers' tracks and
the rows onto themselves in all four orientations. All 984 partition pins of the four
copies lie on the top's M4 and M5 tracks (run top_place_03). The forward exchange pins
take the vertical edge and the inverse exchange pins the horizontal one, both on the
half next to the reflex corner. The ``dist_`` and ``mrg_`` pins sit together at the far
end of the horizontal edge, which faces the north or south channel mouth in every copy.
The clock pin sits at the reflex corner, so the four partition clock pins lie at the
hub's corners at equal distance from the tree root in its centre.

Inside the L, the forward path (analysis, forward FFT, reorder A) fills the arm along
the vertical notch edge, the inverse path (reorder B, inverse FFT, synthesis) fills the
other arm, and the equalizer with its two tap banks sits near the reflex corner. SRAMs
are placed on the partition's outer edges with their pins facing the logic, and none
within 10 um of a notch edge, where exchange pins and the top's grid vias need the
room. Every SRAM input needs 50 ps of hold at every corner, so the SRAM clock pins hang
on the register tree, the launching flops sit next to the pin edge, and a strip beside
each pin edge is kept for hold buffers.

The hub holds both exchanges at its centre and the four profile SRAMs in its quadrants
away from the corners. The AXI slave, register block and copy engine have their
registers in a band along the hub's south side below the profile memories. The input
port registers sit in the west channel mouth and the output port registers in the east
one. The distributor and merger run along the hub's edges to register stages at the
north and south mouths. The sample pins stay in the west and east channel mouths on
M4, because a west or east pin over a partition would need M8, which belongs to the
grid. The AXI, clock, reset and scan pins sit on the south edge on M7, within the hub's
width and over the two southern partitions, and their wires run north on M7 to the
port buffers, which stand in the hub's first rows straight above their pins. The global
router counts M7 capacity by columns of its tiles (0.570 um), and a column that a supply
strap or its spacing touches has too little left for a pin in that count. Each pin therefore stands
in a tile column that no M7 strap touches, two pins to a column on the second free
track from each side, and the row is centred on the hub's north-south axis. From west to east it
holds scan_in, scan_en, test_mode, the resets, the write address and data channels,
clk and axi_aclk, the write response, read address and read data channels, and
scan_out. Signal layers are M1 to M6 in the partition and M1 to M7 in the top, and top
signals cross a partition only on M7.

The global router of the installed OpenROAD takes the top routing layer as blocked over
a block whose obstructions reach the layer just below it, so with obstructions from M1
to M6 it gave M7 no capacity over a partition's L, and the south pins' runs overflowed
8,154 times at global routing. The abstract's obstructions therefore stop at M5, and the
top blocks M6 over each partition's L with a routing obstruction of its own, placed
before the grid. M7 then keeps its capacity over the L, and no top wire runs on M1 to
M6 there. The floorplan check fails on an abstract obstruction above M5 or in the
notch, on a partition without the top's M6 obstruction, and on a top pin outside the
die or off its edge, layer and track.

The partition abstract is its full bounding box with obstructions on M1 to M5 over
the L and an OVERLAP obstruction describing the L. The partition's own flow blocks the
notch for cells, rows and every layer. The kit's technology LEF leaves the OVERLAP
layer undefined, so no tool of the flow reads that obstruction and every step takes a
partition's whole bounding box as occupied (run top_place_01). The top's rows therefore
come from a cross-shaped core made of the hub and the four channels, so that no top
cell can land in a partition's L. The placement check of the top will report the
partitions' bounding boxes over the hub's cells until sign-off reads the OVERLAP layer
or the hub's cells are kept out of the notches.

11.3 Clock trees
----------------

At both levels the clock tree is built with its trunks estimated on M5, from leaf
clusters of at most 16 sinks within 24 um. The memories' clock pins come off the clock
before the tree. After it, each memory gets a leaf buffer of its own beside its clock
pin, driven from the same net as the leaf buffer of its nearest ungated flop, so that a
memory and the registers that drive its inputs are clocked together and the memory adds
no load to that flop's leaf net (run part_route_03). Every memory input needs 50 ps of
hold, which hold buffers beside the pin edges provide. Nets that fan out along a
memory's pin edge (write masks, BIST selects) are split at placement into groups of
eight loads, each behind its own buffer, because slew repair would string each of them
as one chain of about 30 buffers (run part_place_05). The worst clock-pin slew at TT is
34.4 ps in the partition and 46.1 ps in the top, against 60 ps (run clean_06).

In the top, the tree builder reads the partitions' insertion delay from their timing
views and clocks their pins that much earlier than the top's registers, so that the
partitions' registers and the top's registers are clocked together. The AXI clock is
timed together with the core clock but gets no such delay from the tree builder, so
the clock tree step adds a chain of buffers at its root for the difference of the two
clocks' mean register arrivals at SS, one buffer for each 17 ps (flow/cts.tcl, run
top_cts_01).

Both levels' trees start with a chain of BUFx12f_ASAP7_75t_L buffers at the root. The
tree builder balances the latency of the branches of each clock with delay buffers
(delaybuf_*), and it builds them from its root buffer, which flow/cts.tcl sets to
BUFx12f_ASAP7_75t_L with -root_buf (both levels' tree logs name it). The AXI chain
(axi_clock_delay_*) has the same cell because flow/cts.tcl names it. The chains of run
clean_06 are listed below, with their delay at SS on the routed database and its
extraction, without derates and with the hand-off's driving cell at the clock port, and
with their power at the peak workload from the sign-off's power report (run clean_06
gives the session):

- The top's register tree starts with delaybuf_52_clk to delaybuf_69_clk, 18 cells,
  316.3 ps and 0.113 mW. The chain runs from the clk pin on the south edge up the die's
  north-south axis to the register tree's root buffer at the hub's centre. It matches
  the partitions' own insertion delay, which the partition's SS view gives as 224.7 to
  303.4 ps from its clock pin. The partitions' clock pins are reached at 232.7 to
  280.2 ps, and the 1,880 registers of the top's main tree at 485.3 to 577.9 ps (mean
  531.6 ps).
- The AXI clock starts with the chain axi_clock_delay_*, 24 cells, 407.4 ps and
  0.075 mW. The tree stage measured a gap of 414.2 ps between the two clocks' mean
  register arrivals and left 1.8 ps on the placement estimate. On the routed database
  the AXI registers arrive at a mean of 568.5 ps against 533.9 ps for the core clock.
- The partition's main register tree (7,370 sinks) starts with delaybuf_21_clk to
  delaybuf_25_clk, 5 cells, 90.8 ps and 0.031 mW in each copy. The partition's clock
  also feeds three configuration clock gates and the BIST gate, whose registers are
  clocked through the gate and a small tree of their own. The chain brings the main
  tree's registers (mean 298.6 ps) in line with the 101 registers behind the
  configuration gates (means of 292.9 to 305.5 ps per gate).

The other delay buffers stand inside the trees, on the branches to the clock gates and,
in the top, to the partitions' clock pins. They are 52 cells in the top (0.324 mW) and
21 in each partition (0.103 mW). With the partition's chain counted in each of the
four copies, the three root chains draw 0.311 mW of the block's 347.2 mW. A smaller
buffer or a delay cell might give the same delay at less power, and the power work
measures that.

The tree builder's last branch buffers sit at the hub's centre, some 145 um from the
port registers at the west and east channel mouths, and that trunk can clock them later
than the port skew limit of 47 ps allows (run top_route_04). Each of those groups of
leaf buffers therefore gets a trunk buffer of its own, driven from the tree level that
brings its registers closest to the mean register arrival. The core clock's port skew
is 9.0 ps at SS (run clean_06).

The tree builder builds the top's small trees as H-trees and hangs up to 15 registers
on each branch buffer near the hub's centre, some of them up to 115 um away, and it
hangs the partitions' clock pins 85 to 118 um from their driver. The placement estimate
reads little slew on those wires, and the extraction reads far more than 60 ps (runs
signoff_08 and top_route_07). The partitions' timing views do not model the slew at
their clock pins. After the tree, every register or partition clock sink more than 35 um
from its driver therefore gets a leaf buffer (BUFx8), one for each group of such sinks
no wider than 30 um, at the group's centroid and driven from the same net
(flow/clock_leaves.tcl). Run clean_06 placed 16 of them.

Both levels repair slew, setup and hold at SS and FF together after the tree and again
after global routing, on the global router's own guides and before detailed routing,
with a 12 ps hold margin there. The ECO stage then works in rounds, as the sign-off
judges, one corner a session. Each round judges the routed database at SS, TT and FF,
repairs slew, setup and hold at SS and hold at each other corner that misses, again one
corner a session, and routes the changed nets again, up to three rounds. A database
passes with setup met, no slew violation and 5 ps of hold at every corner. One round is
not always enough, because a rerouted net can lose the detour that held a path (runs
part_eco_03 and part_eco_04). The hold margins are kept because the top's flat timing
reads a partition's hold some 5 ps worse than the partition alone (run signoff_02).

The detailed router routes the nets without wires in one sweep of the die that leaves
every wired net in place, and then reworks only the windows with violations (run
eco_steps_01). Each repair session of a round reads the round's extraction, made before
any repair. A net that an earlier session of the round changed has lost its wires, and
the extraction would still give it its old wire to pins that it no longer drives, so
such nets take the placement estimate and every other net the extraction
(flow/stale_nets.tcl, runs clean_01 and clean_02). The top's incremental global routes
allow congestion on both of their calls, as its routing stage does for the south pins'
M6 jogs that detailed routing resolves (run clean_02).

Each hold session first gives every endpoint under its threshold on the extraction a
buffer at its own pin, and only then runs the hold repair. A buffer that the repair adds
puts its driver's net on the placement estimate, which loads the driver more than its
routed wire, so the other paths through that driver read slower than they are (run
eco_patch_01). The threshold is the 5 ps limit in the partition and the 10 ps margin at
the top, where flat timing had read the partitions' merge outputs 6 to 7 ps worse than
the top alone (runs clean_05 and eco_patch_02). In run clean_06 the partition's ECO
ended after two rounds at +14.7, +12.5 and +5.8 ps of hold at SS, TT and FF, and the
top's after three rounds at +15.7, +16.9 and +9.3 ps, both read by the sign-off.

Each level's timing view is written at SS, TT and FF as an early view
(NAME_CORNER_early.lib, each clock-to-output arc at the shortest arrival) and a late
view (NAME_CORNER_late.lib, at the longest), with the spread of each output in
NAME_CORNER.spread.tsv (flow/view_arcs.tcl, scripts/view_min_arcs.py). The installed
write_timing_model writes the longest arrival only, so the early view is the late one
with each output's arcs lowered by its spread (run view_arcs_01). The flow reads the
late view at SS and the early one at TT and FF. The top's sign-off reads the SS late
view as slow, the TT early view as typical and the FF early view as fast, so its hold
at SS on the partitions' outputs is read at the longest arrival. The hand-off's top
reports read the late view for setup and the early view for hold (read_liberty -min).
In run clean_07 hold at SS through the partitions' outputs reads +43.4 ps in the top
alone with the early view and +47.9 ps flat. On run clean_06's databases the late view
read those paths 17.2 ps better than the early one (+59.8 against +42.6 ps).

The top's final stage changes no wire. On the extraction of the ECO's database it swaps
to the SLVT flavour of the same footprint the cells of each output port path with less
than 31.2 ps of setup slack alone at SS, twice the 15.6 ps by which flat timing reads
those paths worse than the top alone (run signoff_10). It swaps the driver of each net
still over its slew limit in the same way, because the ECO's slew repair uses
repair_design, which reads no extraction (EST-0027, run clean_03). In run clean_06 the
stage swapped 79 port path cells and 2 slew drivers (flow/port_paths.tcl).

12 Power grid and IR drop
=========================

The partition grid uses M1 and M2 rails and M5 and M6 straps, and its M6 straps are its
power pins. In the top, M7 straps join the M8 and M9 straps to the partitions' M6 pins
and to the hub's own grid, and the bumps land on M9. The memories' supply pins are M4
bars, which M5 straps above them pick up. The straps are listed in Table 18. Pitches
are those of one VDD and VSS pair, and the coverage is that of one rail.

.. table:: Table 18. Power grid

   =========  =====  =======================================  ==========  ==========  ========
   Level      Layer  Use                                      Width (um)  Pitch (um)  Coverage
   =========  =====  =======================================  ==========  ==========  ========
   both       M1     follow-pin rails                         0.018       0.54
   both       M2     follow-pin rails                         0.018       0.54
   partition  M5     straps                                   0.12        2.7         4.4%
   partition  M5     straps over each memory                  0.216       0.96        23%
   partition  M6     straps, power pins                       0.288       2.7         11%
   top        M5     hub straps                               0.12        5.4         2.2%
   top        M6     hub straps                               0.288       5.4         5.3%
   top        M7     straps outside the hub's width           0.544       1.28        42.5%
   top        M7     straps within the hub's width            0.544       3.84        14.2%
   top        M8     straps, eight pairs a bump pitch         2.0         6.25        32%
   top        M9     straps under the bumps                   2.0         6.25        32%
   =========  =====  =======================================  ==========  ==========  ========

The figures below use the sign-off's resistances: 0.401 ohm per square on M7 to M9,
0.38 on M6 and 0.463 on M5, and per cut 6.3 ohm on V8 and V9, 8.2 on V6 and V7, 11.8
on V4 and V5 and 17.2 on V1 to V3. The supply is 0.63 V at the SS corner.

12.1 Budget and load
--------------------

Static drop is linear in current, so the limit of 3% at 1.25 times peak power is 2.4%
at the peak workload's power, which is what sign-off measures. The levels share it as
0.4% (2.5 mV) in the partition and 2.0% (12.6 mV) in the top, because their drops add.
If one level comes in clearly under its share once both are measured, the split can be
moved in the locked limits with the sum held at 2.4%.

Peak load is full-scale random 16QAM through the largest-dispersion profile with all
partitions busy, with activity from the bench's workload run. The grid is sized for the
load of run signoff_01, 358.9 mW for the block, or 0.570 A in each rail, of which each
partition takes 82.9 mW (0.132 A) and the hub's own cells and memories 27.4 mW. The
partitions' Ls thus draw 92% of the current. Run clean_06 measured 347.2 mW for the
block and 80.1 mW for each partition, under the sizing load. SRAM power for the
analysis is 1.2 mW per 32x46, 2.0 mW per 128x64 or 64x64 and 1.5 mW per 256x32. The
sign-off adds these figures to the kit Liberty's own SRAM power, which is about 2.9 mW
from each memory's clock pin alone, so 48.6 of the partition's 82.9 mW are memories.
The drop at the memories is therefore pessimistic, and the grid meets its budget with
that pessimism in.

12.2 Bumps, M9 and M8
---------------------

The 36 bumps lie at 50 um pitch from 31.06 um, VDD and VSS alternating, so each rail has
18 bumps and each bump carries 31.7 mA on average. Bumps over the partitions carry more,
because 16 of the 36 bumps sit over the hub, which draws 8% of the current, and two die
corners of each rail are 87 um from a bump of that rail.

M8 and M9 straps are at most 2 um wide, and the deck wants 1 um between two long straps
of these layers, so one rail covers at most a third of either layer. Eight pairs in each
bump pitch, 2 um wide at 6.25 um, cover 32% per rail, which makes each layer a sheet of
1.25 ohm per square for each rail. Their places repeat with the bump pitch, so that
every bump's 16 um footprint covers three M9 straps of its own net, each at least half
under it. Those footprints over the straps are the top's supply pins, and the bump map,
flow/bumps.csv from flow/bumps.py, lists the straps each bump lands on. The top's grid
step checks every bump against the straps.

M9 spreads the bump's current north and south, M8 east and west. Outside the hub's width
M7 lies in parallel with M9, so the vertical sheet is 0.54 ohm per square against 1.25
horizontally, about 0.82 ohm per square as an isotropic sheet. Within the hub's width
the figures are 0.87 and 1.25, or 1.04. For a uniformly loaded disc of radius R around a
bump with a landing of radius r0, the drop is about I Rs (ln(R/r0) - 1/2) / (2 pi). With
R = 40 um (5,000 um2 for each bump of a rail), r0 = 7 um and 31.7 mA this gives 5.1 mV
(0.81%) outside the hub's width and 6.5 mV (1.03%) within it. The disc is a starting
point only, since the load sits in the ring and the ring's bumps carry more than the
average, so the grid is sized by the analysis of Section 12.5.

The arrays between the layers cost little. A crossing of M8 and M9 holds 306 cuts at a
0.114 um pitch (0.02 ohm), and even the nine crossings under a footprint carry only a few
mA each, under 0.1 mV. A crossing of M7 and M8 holds 182 cuts (0.05 ohm) and carries
up to about 1.1 mA beside a memory, about 0.05 mV.

12.3 M7 and the partitions' pins
--------------------------------

M7 straps are 0.544 um wide, the widest the layer allows. Outside the hub's width, where
no top signal runs, a VDD and a VSS strap repeat every 1.28 um, 42.5% of the layer per
rail. Within the hub's width (x from 75.6 to 236.52 um), where the south pins run north
on M7, every third pair of that pattern stays, one every 3.84 um, and nearly two thirds
of the M7 tracks stay free. A VDD strap lies on the die's north-south axis, so the
mirrored partitions meet the same straps. The settings top_strap_offset,
top_strap_pitch and top_m7_hub_width give that pattern, and the pin placement reads
them.

Every M7 strap crosses every partition M6 pin strap of its net with a full via array at
a 0.078 um cut pitch. At the partitions' mean current density of 7.7 uA per um2, an M7
strap outside the hub's width collects 9.8 uA per um, and its drop between M8 feeds
6.25 um apart is 35 uV. Within the hub's width a strap collects three times that, and
about six times more again beside a memory, which gives 0.1 mV on average and 0.6 mV at
a memory. An M6 pin strap between two M7 feeds 3.84 um apart drops 0.05 mV on average
and 0.3 mV at a memory, with the partition's M6 pairs at 2.7 um. Each of these arrays
holds 28 cuts (0.29 ohm) and carries under 0.5 mA, under 0.15 mV.

12.4 Hub and partition
----------------------

The hub draws 27.4 mW, of which its four profile memories take 4.5 mW each through their
M4 bars. Its cells draw about 0.5 uA per um2, a fifteenth of the partitions' density, on
the partition's rail and strap pattern, so their own grid adds well under 0.1 mV.

In the partition, the rails of M1 and M2 together are about 28 ohm per um. The logic
draws 34.3 mW, 3.2 uA per um2, so a rail fed by M5 straps every 2.7 um drops 0.05 mV
(0.18 mV at 5.4 um, since the drop grows with the square of the pitch).
The stack from M2 to M5 (three cuts on V2, two on V3 and V4, 20.2 ohm) carries 9 uA and
drops 0.19 mV, M5 between M6 feeds 2.7 um apart 0.06 mV, and the two-cut M5 to M6 array
0.27 mV, 0.7 mV in all. A 128x64 register file draws 12.5 mA through 45 M4 bars, and
its own M5 straps every 0.96 um cross each bar eight times. The two-cut arrays onto the
bars, the straps and their four-cut arrays onto M6 cost about 0.7 mV at the memory.

12.5 Estimate at the grid stage
-------------------------------

The grid stage estimates the drop with OpenROAD's power-grid analysis
(flow/grid_estimate.tcl). It places the cells of a placed database into the database
with the grid, gives every instance its power from the sign-off run's power file with
the SRAM figures added, sets the sign-off's resistances and solves each rail. The top is
fed at the bumps' footprints on M9. A partition is one block instance at the top, whose
current the analysis would draw from a single node joined to all its pin straps, so the
estimate makes the partition's M6 pin straps plain wires of the top and draws each
partition cell's power from the nearest strap of the rail, and a memory's from the
straps over it, in 1.28 um bins. On the partition's own grid, with the partition's pins
as sources, the estimate gives the sign-off's figures within 0.01 mV (run
part_grid_02). The budget, the estimates and the sign-off's figures of run clean_06 are
listed in Table 19.

.. table:: Table 19. IR-drop budget, estimate and sign-off at peak power, SS corner, 0.63 V

   =========  ======================================  =======  ===========  ========  ========
   Level      Part                                    Share    Derived      Estimate  Sign-off
   =========  ======================================  =======  ===========  ========  ========
   top        bump to M9, M8 and M7 spreading         1.6%     0.8 to 1.0%
   top        M7 and M6 to the partitions' loads      0.3%     up to 0.15%
   top        arrays V6 to V8                         0.1%     up to 0.04%
   top        total, worst VDD and VSS                2.0%                  1.90%     1.126%
   partition  rails, stacks, M5 and arrays            0.2%     0.11%
   partition  memories' bars, M5 and arrays           0.2%     0.11%
   partition  total, worst VDD and VSS                0.4%                  0.23%     0.376%
   =========  ======================================  =======  ===========  ========  ========

The top's estimate in Table 19 is that of the grid of Table 18 on the cells of run
signoff_01, with the partition's pins at 2.7 um as its grid now draws them (run
top_grid_01). It gives 11.3 mV (1.80%) on VDD and 12.0 mV (1.90%) on VSS. The worst VDD
point is the M6 pin strap under the memory at the end of a partition's arm beside the
south or north channel, at (161.5, 21.3 um), where the nearest VDD M7 strap stands
2.3 um inside the partition's edge. The worst VSS point is the memory on the west die
edge at (1.2, 235.5 um), 55 um from the nearest VSS bump. The mean over all partition
loads is 4.2 mV on VDD and 4.5 mV on VSS, the hub's cells see up to 9.9 mV in the west
and east channels at the die's edges, and its profile memories up to 6.9 mV. The drop
at the channel-side memories follows the length of M6 beyond the last M7 strap of the
rail, so the M7 pattern is centred on the die's axis and both rails have a strap within
2.3 um of each partition's channel-side edge (run top_grid_01 gives the other patterns).

The partition's estimate, with its M5 and M6 pairs at 2.7 um as flow/part_pdn.tcl draws
them, gives 1.43 mV (0.23%) on VDD at the reorder memory u_reorder_a and 1.20 mV
(0.19%) on VSS at a leaf clock buffer (run part_grid_02, on the placed cells of run
part_cts_05). A memory's halo cuts the core straps, so the rails beside it carry the
current further, and their drop grows with the square of the M5 pitch. The pitch of
2.7 um holds those rails within the share (run part_grid_02 gives the figures at
5.4 um).

12.6 Sign-off's drop of the first full pass
-------------------------------------------

Sign-off feeds a net over its block pins on their highest layer unless sources are
given. The top's supply pins are therefore the bumps' footprints on M9, and the grid
step removes the stubs that the grid generator leaves where the M9 straps meet the
die's north and south edges, because those stubs alone would feed the top from two
edges 312 um apart (runs signoff_01 and top_grid_01). The sign-off's analysis also joins
each partition's pin straps in one node, as described in Section 12.5, so its figure at
a partition is an average over the partition's pins, and the estimate's worst point, at
the memories beside the north and south channels, is the stricter one.

In run clean_06 the sign-off measured 0.329% (2.07 mV) on VDD and 0.376% (2.37 mV) on
VSS in the partition, against its 0.4% share, and 0.983% (6.19 mV) on VDD and 1.126%
(7.09 mV) on VSS in the top, against 2.0%. Both levels together give 1.88% per rail at
1.25 times peak power, against the limit of 3% (checks/ir_sum.py).

12.7 Power at the peak workload
-------------------------------

The block's power target is 295 mW at the peak workload, as the sign-off's power
analysis measures it. The block draws 347.2 mW there (runs clean_06 and clean_07),
80.1 mW in each partition and 26.9 mW in the top. The analysis reads the kit's memory
views, which charge each memory clock pin 1.345 pJ on each edge, rising and falling,
whatever its enables do (2.859 mW a pin at 1.0625 GHz), and adds the fixed memory
figures of Section 12.1, which no activity changes. The shares are given in Table 20
(run power_01).

.. table:: Table 20. Block power by kind at the peak workload, run clean_06

   ======================================  =========  ========  =========
   Kind                                    Partition  Top       Block
   ======================================  =========  ========  =========
   memory clock pins (kit views)           34.31 mW   11.44 mW  148.66 mW
   fixed memory figures                    12.80 mW   6.00 mW   57.20 mW
   memory data pins and leakage            1.48 mW    0.52 mW   6.43 mW
   sequential cells                        13.37 mW   3.31 mW   56.80 mW
   combinational cells                     13.34 mW   3.25 mW   56.63 mW
   clock tree                              4.77 mW    2.33 mW   21.43 mW
   total                                   80.08 mW   26.85 mW  347.16 mW
   ======================================  =========  ========  =========

The datapath is busy in every cycle of a frame. Only 424 of a partition's 7,617 flops
load through an enable, and the rest, the FFT delay lines among them, take new data in
every cycle, so gating registers saves about 1.3 mW in the block. The memory clock pins
are the part that does not follow the work. Table 21 gives the duty of each memory port
in the sign-off's power window of the workload (1,160 cycles), as the macro pins see it.

.. table:: Table 21. Memory port duties in the workload window, run power_01

   ======================  ==================  ====  =====  ====================
   Memory                  Macro               Port  Duty   Gated saving, each
   ======================  ==================  ====  =====  ====================
   analysis coefficient    fakeram_32x46       ce    0.50   none
   synthesis coefficient   fakeram_32x46       ce    0.50   none
   active tap bank         fakeram_32x46       ce    0.50   none
   standby tap bank        fakeram_32x46       ce    0      2.86 mW
   analysis history        fakeregfile_128x64  ren   1.00   none
                                               wen   0.50   1.43 mW
   synthesis overlap       fakeregfile_128x64  both  1.00   none
   reorder A and B         fakeregfile_64x64   both  1.00   none
   CD profiles 0 to 3      fakeram7_256x32     ce    0      2.86 mW
   ======================  ==================  ====  =====  ====================

The memory clock pins that idle are therefore to be gated by their own access, behind
the clock-gate wrapper cdeq_clock_gate placed in the memory's wrapper, with the scan
enable on the cell's test enable so that every clock runs in scan shift. Only pins with
idle cycles in the workload get a gate, because a gate costs hold and setup at its
memory (Colac-CDEQ Design Review, Section 5): the clocks of both tap banks, since
either can be the standby bank, the history's write clock and the four profile
memories' clocks. The plan is as follows.

- A single-port memory's clock is enabled in the cycle of an access and in the cycle
  after it. The behavioural model of the 32x46 memory checks, at every clock edge, that
  no two accesses follow each other, and it makes the output unknown on an edge without
  a read. The edge after each access keeps both exactly as on a free clock, so the
  memory sees the same sequence of accesses and the bench reads the same outputs. The
  cost is that a memory read in every second cycle saves nothing.
- A register file's read clock follows the same rule with its read enable, and its
  write clock is enabled by the write enable alone, since a write port has no output.
  The two clocks then need separate gates, where the tree now gives them one buffer.
- The enables are the wrapper's memory-side enables, after the BIST multiplexer, so BIST
  and configuration accesses reach the memory through the same gate. The delayed term is
  a flop in the wrapper, reset by nothing and loaded every cycle. Each enable comes from
  a register with 3 to 6 gates to the memory pin, and is timed at the gate's enable pin
  like any other path, with no exception.
- Which tap bank is idle changes at every swap, so each bank's gate follows its own
  enable, never the bank select.
- The gate cell cannot drive a memory clock pin within the 60 ps clock-pin slew at TT,
  so the clock tree stage hangs the gate, not the pin, where the memory's own leaf
  buffer now takes its clock, and that buffer drives the pin from the gate's output.
  The gate's delay then clocks the memory later than its flops, which costs hold on its
  inputs and setup on its read paths, so the gate is fed from a tree level that brings
  the memory back to its flops' arrival. Hold, setup, the clock-pin slew and the skew
  between the history's read and write clocks are judged on the clock tree database
  before a full run.
- In scan shift the gated memories are clocked and written from shifting flops, as now,
  so their contents are undefined after scan.

On the kit's views the gates would save 2.86 mW of the standby bank and 1.43 mW of the
history's write clock in each partition, 17.2 mW in the four, and 11.4 mW at the idle
profile memories, 28.6 mW in all. With about 1.3 mW from register groups with idle
enables, the block would come to about 317 mW, short of the 295 mW target.
Every figure of this paragraph rests on the kit's clock-pin energy and is an estimate.
Gating the memories read in every second cycle would save 17.2 mW more in the
partitions, but it removes the clock edge after each access that the memory model's
checks read, so the bench would report every such read as a second access in a row.

A profile copy under full traffic also reads a profile memory and writes the standby
bank (Table 21 has them idle). In the bench's switch run the copy lasts 776 cycles,
with the standby bank's enable at 0.165 and the profile memory's at 0.37. With the edge
after each access kept, their clocks run in 0.33 and 0.67 of the cycles, about 5.7 mW
over the gated workload, so that case is the peak once the idle memories are gated. The
sign-off judges power and drop on the workload alone, so the grid is to be judged at
1.25 times the higher of the two by an own power and drop run on a window of the
switch run.

13 Verification status
======================

The checks that have been run are listed in Table 22. The bench runs are workload,
segments, gaps, runbit, switch, reset_core, reset_axi, axi_errors, parity, align, bist
and swap_busy, each at both levels. The misses, each with its figure, are kept in the sign-off
configuration's pending list.

.. table:: Table 22. Checks run

   ===================  ==========================================  ==================================================
   Check                Command                                     Result
   ===================  ==========================================  ==================================================
   full sign-off        signoff run, each level, within             partition SIGNOFF PASS, 28 checks passed; top
                        make -j 2 signoff (run clean_08)            SIGNOFF OPEN, 26 passed, open only the three
                                                                    'tool:' groups
   bench                within the sign-off runs                    top 16 of 16 items, partition 15 of 15
   gate-level bench     within the sign-off runs (gatesim)          24 of 24 at each level, synthesized and final
                                                                    netlists, BIST clean and with a faulty memory
   coverage             within the sign-off runs                    partition 99.7% of lines, 98.0% of branches;
                                                                    top 99.6% and 98.4%
   mutants              within the sign-off runs                    partition 96.7% and 90.0% caught, top 93.3%
                                                                    and 90.0% (survivors in run verify_03)
   flat timing          scripts/flat_timing.tcl                     func setup +7.6 ps at SS, func hold +1.7 ps and
                                                                    shift hold +1.7 ps at FF (run clean_08)
   scan flush           tb/scan on the final netlists               6 partition chains of 1,269 to 1,270 flops, 4 top
                                                                    chains of 601 to 602 and the 24 partition chains
                                                                    through the top pass; fails on a crossed stitch
   four-state reset     checks/xprop.py                             no control output unknown after reset, 2,021
                                                                    cycles; fails with one reset removed
   utilization          checks/utilization.tcl                      53.3% over the L on the final partition
                                                                    (run clean_08)
   SLVT share           checks/slvt.py                              partition 9.1%, top 5.4% of the final cells
   exchange latency     checks/exchange_latency.py                  4 to 5 cycles each way in the final netlists
   IR-drop sum          checks/ir_sum.py                            1.88% at 1.25 times peak power, limit 3%
   floorplan            scripts/check_floorplan.tcl                 pass on the placed partition and top
   scan isolation       tb/scan/scan_isolation.py                   6 of 6 partition and 28 of 28 top scan inputs
                                                                    reach only SI pins and partition scan inputs,
                                                                    and every scan output comes from a scan flop
                                                                    or a partition's scan output (final netlists
                                                                    of run clean_08); fails on a scan input into a
                                                                    gate, an inverted SE or a gate ahead of a scan
                                                                    output
   view rewrite         scripts/view_min_arcs.py (view-arcs-fault)  lowers a fixture's clock-to-output tables by its
                                                                    spreads; stops on a missing or extra spread, a
                                                                    missing edge, a negative or unread spread, a
                                                                    view not in ps and a split table
   top placement        scripts/check_top_placement.tcl             legal with the partitions as cover cells, no cell
                                                                    in any L; fails with a hub cell moved into an L
   ===================  ==========================================  ==================================================

Each of the project's own checks has a fault case that it is seen to fail on, which
the Makefile runs. The scan flush simulates without delays and with the memories as
black boxes, so it proves the chains' order and length, not their timing.
