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

The two levels are listed in Table 1. Cell counts are planning estimates.

.. table:: Table 1. Levels

   =========  ==========  ===================  =============  ===============================
   Level      Module      Instances            Planned cells  SRAMs per instance
   =========  ==========  ===================  =============  ===============================
   top        cdeq_top    1                    16,000 own     4 fakeram7_256x32
   partition  cdeq_part   u_part0 to u_part3   27,000 each    4 fakeram_32x46,
                                                              2 fakeregfile_128x64,
                                                              2 fakeregfile_64x64
   =========  ==========  ===================  =============  ===============================

The partition is hardened once and placed four times from one abstract. Its index p
comes from the static input part_index, tied at the top. The parameters in Table 2 are
defined in the package cdeq_pkg.

.. table:: Table 2. Parameters

   ====================  =====  ==================================================
   Name                  Value  Meaning
   ====================  =====  ==================================================
   TRANSFORM_WIDTH (W)   14     real and imaginary width inside the transforms,
                                12 to 16 accepted
   COEF_WIDTH            11     prototype coefficients and taps, signed, Q1.10
   SAMPLE_WIDTH          10     input I and Q, signed
   OUT_WIDTH             12     output I and Q, signed
   ACC_WIDTH             16     synthesis products and overlap state
   TWIDDLE_FRAC          12     twiddle fraction bits, twiddle parts 14-bit signed
   subchannels           256    hop 128 samples, prototype length 512
   ====================  =====  ==================================================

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
This rule is exact for the twiddles 1, -1, j and -j, so the hardware may skip the
multiplier for them.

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

   v_m[F] = sat_W(rnd(HA[m] * x[128(F-3) + m] + HA[m+256] * x[128(F-1) + m], 21 - W))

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
2. Positions with n1 = 1 and n2 = 1 are multiplied by -j, which is exact.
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
phase folded in. The projection U_q[k] is given in Table 3, with
a = sat_W(rnd(z_re + z_im, 1)) and b = sat_W(rnd(z_im - z_re, 1)). The value -b is
saturated to W bits.

.. table:: Table 3. Projection in partition q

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
listed in Table 4. They are localparams of cdeq_pkg, written as functions of W.

.. table:: Table 4. Shift values

   =================  ===========  ======================================
   Step               Name         Shift
   =================  ===========  ======================================
   analysis           ANALYSIS     21 - W
   forward FFT        SH_F         1 at each of the six stages
   forward exchange   SH_FX        2
   equalizer tap      TAP          10
   q odd projection                1
   inverse exchange   SH_IX        0
   inverse FFT        SH_I         0 at stages 0 to 4, 1 at stage 5
   synthesis product  SYNTH        W - 8
   output                          4
   =================  ===========  ======================================

With unit taps the nominal gain is 2, so out = 2x.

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
Review, finding R2) for the following reason. With a tap that is the same on every
subchannel, the per-frame arrangement returns exactly the input times the tap, because
the analysis is linear over complex values and the projection reconstructs both x and
jx. In the frame-pair arrangement the imaginary part of the tap moves data between
frames 2l and 2l + 1, so even a frequency-flat phase tap breaks the reconstruction.

4 Segments, delay and fill
==========================

The output frame produced with analysis frame F holds the equalized input frame F - 3,
so the filter bank's delay is exactly 384 samples (192 cycles of a continuous stream).
Its 128 samples leave at two per cycle in time order over 64 consecutive cycles.

The output frame of analysis frame F depends on input frames F - 6 to F. The first
output frame that depends only on samples of its own segment is therefore the one
produced with frame 6 of the segment, and a frame is marked valid only when its index f
within the segment is at least 6 and in_prelude is clear for it. A segment of N frames
with a prelude of L frames (L at least 6) thus gives valid output frames holding input
frames L - 3 to N - 4 of the segment. Segments and preludes are whole frame pairs. The
port-level rules, including segment starts in mid-frame or on an odd frame, are given
in Colac-CDEQ Interface, Sections 2 and 7.

5 Clocks and modes
==================

The clocks are listed in Table 5. Both clock ports are driven from the chip's clock
divider with rising edges aligned, so the two domains are timed together as related
synchronous clocks and no synchronizer sits between them.

.. table:: Table 5. Clocks

   ========  ========  =====================  ==================================
   Clock     Port      Period (func)          Use
   ========  ========  =====================  ==================================
   clk       clk       941 ps (1.0625 GHz)    samples, transforms, exchanges,
                                              core registers, copy engine, BIST,
                                              partitions
   axi_aclk  axi_aclk  1,882 ps               AXI4-Lite slave and its half of the
                       (531.25 MHz, clk / 2)  cross-domain handshake
   ========  ========  =====================  ==================================

Scan shift runs both clocks at 10 ns (100 MHz). The sign-off modes are func
(scan_en = 0, test_mode = 0) and shift (scan_en = 1, test_mode = 1). Setup uncertainty
is 28 ps and hold uncertainty 8 ps in both modes. Every flip-flop is on a scan chain,
and every clock gate is an ICGx1_ASAP7_75t_R cell inside the wrapper cdeq_clock_gate,
whose test enable is scan_en. At least the BIST engines and the wide configuration
registers are clock-gated. The block has 28 scan chains. Chains 0 to 3 are in the top,
and chain 4 + 6p + c is chain c of partition p.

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

Each reset is registered at its port and distributed as a pipelined reset that reaches
every stage before the first data that follows it. The partitions receive rst_n from
the top and register it again at their boundary. The logic behind each port therefore
leaves reset in time to take a transfer in the first cycle after the reset is released.
Each domain also sees the other domain's reset, as the raw port registered in its own
clock.

A reset of one domain alone has the effect given in Table 6. The outcomes at the ports
are listed in Colac-CDEQ Interface, Section 7.

.. table:: Table 6. Reset of one domain

   ============  ===========================================  =========================
   Reset         Clears                                       Keeps
   ============  ===========================================  =========================
   rst_n         datapath control (in-flight frames are       SRAM contents, AXI slave,
                 flushed), RUN, bank_valid, busy, the copy    AXI-domain registers
                 engine, BIST state, every core register
   axi_aresetn   AXI slave and AXI-domain registers, the      datapath, core registers,
                 AXI half of a request in flight              copy engine, BIST
   ============  ===========================================  =========================

While the core is in reset, the AXI slave holds ready low for accesses to core
resources and serves its own registers. A core access that the AXI slave had accepted
when it sees the core reset ends with SLVERR. After an AXI reset alone, the clk-domain
half of a core access in flight completes its register or memory operation but returns
no acknowledge. After a core reset, out_valid stays low until software selects a
profile and sets RUN again.

7 Run control
=============

The datapath is started and stopped by the RUN bit of the CTRL register. It starts at
the first valid in_seg_start at which RUN = 1, bank_valid = 1 and busy = 0 hold, and
the segment's first frame pair begins there. Samples before it are dropped and
counted in DROP_COUNT. A segment that is under way when RUN is set is therefore never
joined in the middle.

The datapath stops at the first frame-pair boundary at which RUN reads 0, after a frame
with parity 1 has been received. Later samples are dropped and counted. The frames
already accepted flow out, and STATUS.drained is set once nothing is in flight. While
the datapath is stopped and drained, out_valid is low.

8 Profile switching
===================

Each partition has two tap banks, A and B. The active bank equalizes, and the standby
bank receives the next profile. A write to PROFILE_SELECT sets busy and starts the copy
engine, which reads the 256 taps of the chosen profile, rounds each part from Q1.15 to
Q1.10 with saturation, adds parity and writes partition q's standby bank over its
configuration bus with the taps K = 64q to 64q + 63::

   t11 = sat11(rnd(t16, 5))

When the copy is complete, the banks are swapped by one of these rules:

- If the datapath is stopped and drained, the swap is immediate. The standby bank
  becomes active, bank_valid is set, busy clears and SWAP_PAIR reads 0.
- If the datapath is running, every frame from the next frame with parity 0 onwards
  carries the new bank in its tag, so no frame pair mixes two profiles and the swap
  falls on the same pair in all four partitions. SWAP_PAIR records that pair. Busy
  clears once every partition reports that its equalizer has started a frame with the
  new bank.
- If the datapath stops before such a frame, the swap is made once it has drained, as
  for a stopped datapath.

While busy is set, a further PROFILE_SELECT and a write to the profile being copied end
with SLVERR. The datapath does not start while busy is set, so it never runs with a
bank that is still being written.

9 Memories
==========

The memories are listed in Table 7. Each sits behind a wrapper that holds its BIST
multiplexer.

.. table:: Table 7. Memories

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

10 Pipeline
===========

A frame moves through the stages in Table 8. The forward and inverse exchanges take 4
cycles each, from a partition's output register to a partition's input register (hub
input register, butterfly register, hub output register, partition input register),
against a limit of 5. Every stage is a free-running pipeline that shifts every cycle,
idle cycles included, so in-flight data always flushes out. A frame is 64 consecutive
valid cycles with frame_start on the first, and frames may be separated by idle cycles.

.. table:: Table 8. Pipeline stages

   =================  ==============  =========  ==========================================
   Stage              Module          Where      Work
   =================  ==============  =========  ==========================================
   input register     cdeq_top        west       two samples per cycle, frame tagging
   distributor        cdeq_top        hub edges  four samples of two cycles to one sample
                                                 per partition, equal stages for all
   analysis           cdeq_analysis   partition  history write, coefficient read, two
                                                 complex-by-real products per branch
   forward FFT64      cdeq_fft_fwd    partition  radix-2^2 single-path delay feedback,
                                                 bit-reversed output
   reorder A          cdeq_reorder    partition  bit-reversed to natural k
   forward twiddle    cdeq_twiddle    partition  W512^((2p+1)k)
   forward exchange   cdeq_top        hub        radix-4 butterfly over four partitions
   equalizer          cdeq_equalizer  partition  tap read, complex product, projection
   inverse exchange   cdeq_top        hub        radix-4 butterfly over four partitions
   inverse twiddle    cdeq_twiddle    partition  W512^(-(2p+1)k)
   reorder B          cdeq_reorder    partition  natural k to the inverse FFT order
   inverse FFT64      cdeq_fft_inv    partition  two interleaved 32-point transforms and
                                                 a radix-2 stage, output 0, 32, 1, 33
   synthesis          cdeq_synthesis  partition  two products per branch, overlap-add
   merger             cdeq_top        east       four partitions to two samples per cycle
   =================  ==============  =========  ==========================================

SRAM outputs are registered before any arithmetic, and products are split across
stages, so that paths stay within about 12 to 14 logic levels at the SS corner. The
frame tag (payload, first, parity, bank) travels with frame_start through every stage.
It crosses each exchange inside the partition, held from the exchange output's
frame_start to the next exchange input's frame_start, because the hub latency is far
below one frame.

11 Floorplan
============

The block is square. Samples enter on the west edge and leave on the east, and
AXI4-Lite is on the south. Each partition's bounding box is a square of side S with a
square of side S/2 notched out at one corner, which gives an L. The four copies are
mirrored as in Table 9 so that the notches form the central hub, of side S + c, where c
is the channel between partitions.

.. table:: Table 9. Partition placement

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

The sizes in Table 10 are estimates, derived from 54% utilization over the L, about
0.17 um2 per cell and the macro sizes of the kit's LEF. They are the basis of the first
layouts. The final S is derived from the first fully placed partition with scan flops,
taps, clock tree and hold buffers in, because the swap to scan flops alone adds about
four points of utilization. It then becomes a die-area goal.

.. table:: Table 10. Estimated sizes

   ==============================  ==============  ====================================
   Quantity                        Value           Derivation
   ==============================  ==============  ====================================
   partition cell area             4,590 um2       27,000 cells at 0.17 um2
   partition macro area            1,302 um2       4 x 6.08 x 11.2, 2 x 8.36 x 33.6,
                                                   2 x 8.36 x 28.0 um
   L area                          10,912 um2      (4,590 + 1,302) / 0.54
   side S                          about 120 um    L area = 0.75 S^2 gives 120.6 um
   notch                           60 um           S / 2
   channel c                       at most 10 um   limit
   hub side                        about 130 um    S + c
   die side                        about 250 um    2S + c
   top cell and macro area         4,124 um2       16,000 cells at 0.17 um2 and
                                                   4 x 8.36 x 42.0 um
   ==============================  ==============  ====================================

11.2 Pins and placement
-----------------------

The partition's ports sit on its two notch edges only, and each edge carries its pins
on one layer. The vertical notch edge uses M4 and the horizontal one M5, and S, the
notch and the channel are chosen so that the mirror axes map those layers' tracks and
the rows onto themselves in all four orientations. The forward exchange pins take the
vertical edge and the inverse exchange pins the horizontal one, both on the half next
to the reflex corner. The ``dist_`` and ``mrg_`` pins sit together at the far end of the
horizontal edge, which faces the north or south channel mouth in every copy. The clock
pin sits at the reflex corner, so the four partition clock pins lie at the hub's
corners at equal distance from the tree root in its centre.

Inside the L, the forward path (analysis, forward FFT, reorder A) fills the arm along
the vertical notch edge, the inverse path (reorder B, inverse FFT, synthesis) fills the
other arm, and the equalizer with its two tap banks sits near the reflex corner. SRAMs
are placed on the partition's outer edges with their pins facing the logic, and none
within 10 um of a notch edge, where exchange pins and the top's grid vias need the
room. Every SRAM input needs 50 ps of hold at every corner, so the SRAM clock pins hang
on the register tree, the launching flops sit next to the pin edge, and a strip beside
each pin edge is kept for hold buffers.

The hub holds both exchanges at its centre, the four profile SRAMs in its quadrants
away from the corners, and the AXI slave, register block and copy engine at its south
side. The input port registers sit in the west channel mouth and the output port
registers in the east one. The distributor and merger run along the hub's edges to
register stages at the north and south mouths. Signal layers are M1 to M6 in the
partition and M1 to M7 in the top, and top signals cross partitions only on M7.

The partition abstract is its full bounding box with an OVERLAP obstruction describing
the L, so that the top's placer puts hub cells in the notch. The partition's own flow
blocks the notch for cells, rows and every layer.

12 Power grid and IR drop
=========================

The partition grid uses M1 and M2 rails and M5 and M6 straps, and its M6 straps are its
power pins. In the top, M7 straps join the M8 and M9 straps to the partitions' M6 pins
and to the hub's own grid. Bumps lie at 50 um pitch over the whole block, VDD and VSS
alternating, and each bump feeds the M9 straps under a 16 um footprint. The bump map is
a committed table.

Static drop is linear in current, so the limit of 3% at 1.25 times peak power is 2.4%
at the peak workload's power, which is what sign-off measures, at the SS corner. The
levels share it as in Table 11, because their drops add.

.. table:: Table 11. IR-drop budget at peak power, SS corner, 0.63 V

   =========  =======  ==========
   Level      Share    Drop
   =========  =======  ==========
   partition  0.4%     2.5 mV
   top        2.0%     12.6 mV
   total      2.4%     15.1 mV
   =========  =======  ==========

The partition's M6 straps are fed from above at every crossing, so its own drop is
small. The top's drop is set by spreading current from one bump to the next on M9 and
M8. Each bump of a rail serves about 5,000 um2, twice the 50 um pitch squared, which at
the estimated 1.6 W/mm2 is about 8 mW. The M8 and M9 straps of each rail therefore cover
at least 8% of their layer, and the drop is estimated against the bump table at
floorplan.

Peak load is full-scale random 16QAM through the largest-dispersion profile with all
partitions busy, with activity from the sustained testbench run. SRAM power for the
analysis is 1.2 mW per 32x46, 2.0 mW per 128x64 or 64x64 and 1.5 mW per 256x32, which
is 12.8 mW per partition and 6.0 mW in the top.
