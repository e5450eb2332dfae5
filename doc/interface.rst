====================
Colac-CDEQ Interface
====================

1 Ports of cdeq_top
===================

cdeq_top takes two complex samples per cycle on its input stream and returns two
equalized samples per cycle on its output stream. Neither stream has backpressure. An
AXI4-Lite slave on axi_aclk gives access to the registers, the CD profiles and the
partitions' coefficient and tap memories. Samples are two's complement, and lane 0
holds the earlier sample. The ports are listed in Table 1.

.. table:: Table 1. Ports of cdeq_top

   ===================  ===  =====  ========  ===========================================
   Port                 Dir  Width  Clock     Description
   ===================  ===  =====  ========  ===========================================
   clk                  in   1                core clock, 941 ps
   axi_aclk             in   1                clk / 2, rising edges aligned with clk
   rst_n                in   1      clk       core reset, active low, at least two clk
                                              cycles
   axi_aresetn          in   1      axi_aclk  AXI reset, active low, at least one
                                              axi_aclk cycle
   scan_en              in   1                scan shift enable, test enable of the
                                              clock gates
   test_mode            in   1                test mode
   scan_in              in   28               chain inputs, chains 0 to 3 in the top,
                                              chain 4 + 6p + c in partition p
   scan_out             out  28               chain outputs, numbered as scan_in
   in_valid             in   1      clk       both lanes hold a sample
   in_seg_start         in   1      clk       first sample of a segment, on lane 0
   in_prelude           in   1      clk       the frame is prelude, read on its first
                                              cycle
   in_i0, in_q0         in   10     clk       lane 0 sample
   in_i1, in_q1         in   10     clk       lane 1 sample
   out_valid            out  1      clk       both lanes hold a valid output sample
   out_seg_start        out  1      clk       first valid sample of a segment, on lane 0
   out_i0, out_q0       out  12     clk       lane 0 sample
   out_i1, out_q1       out  12     clk       lane 1 sample
   s_axi_awvalid        in   1      axi_aclk  write address valid
   s_axi_awready        out  1      axi_aclk  write address ready
   s_axi_awaddr         in   16     axi_aclk  write byte address
   s_axi_awprot         in   3      axi_aclk  not used
   s_axi_wvalid         in   1      axi_aclk  write data valid
   s_axi_wready         out  1      axi_aclk  write data ready
   s_axi_wdata          in   32     axi_aclk  write data
   s_axi_wstrb          in   4      axi_aclk  write byte strobes
   s_axi_bvalid         out  1      axi_aclk  write response valid
   s_axi_bready         in   1      axi_aclk  write response ready
   s_axi_bresp          out  2      axi_aclk  write response
   s_axi_arvalid        in   1      axi_aclk  read address valid
   s_axi_arready        out  1      axi_aclk  read address ready
   s_axi_araddr         in   16     axi_aclk  read byte address
   s_axi_arprot         in   3      axi_aclk  not used
   s_axi_rvalid         out  1      axi_aclk  read data valid
   s_axi_rready         in   1      axi_aclk  read data ready
   s_axi_rdata          out  32     axi_aclk  read data
   s_axi_rresp          out  2      axi_aclk  read response
   ===================  ===  =====  ========  ===========================================

The sample inputs sit on the west edge and the sample outputs on the east edge, on M4
at a pitch of 0.192 um in the channel mouth between the partitions. All other ports
sit on the south edge on M7, in one row centred on the block's north-south axis and
within the hub's width. From west to east the row holds scan_in, scan_en, test_mode,
the two resets, the write address and write data channels, clk and axi_aclk, the write
response, read address and read data channels, and scan_out.

2 Sample streams
================

2.1 Input
---------

in_valid qualifies both lanes together. Gaps in in_valid are allowed anywhere, and
positions in the stream are counted in valid cycles only. A frame is 128 samples, that
is 64 valid cycles. in_seg_start and in_prelude are read on lane 0 of a valid cycle and
ignored on other cycles. in_seg_start marks the first sample of a segment, which is
always the first sample of a frame, and the following frames begin every 64 valid
cycles. in_prelude is read on the first cycle of each frame and applies to the whole
frame, so its value on the frame's other cycles is ignored. Segments and preludes
are whole frame pairs (256 samples).

The top tags each accepted frame as in Table 2, where f is the frame's index within its
segment and f = 0 at in_seg_start. The tag travels with the frame through the
partitions.

.. table:: Table 2. Frame tag

   ===  =======  ========================================================
   Bit  Field    Value
   ===  =======  ========================================================
   0    payload  in_prelude is clear for the frame and f is at least 6
   1    first    payload is set and no earlier frame of the segment had it
   2    parity   f modulo 2
   3    bank     the tap bank that equalizes the frame (0 A, 1 B)
   ===  =======  ========================================================

2.2 Output
----------

Each input frame F produces one output frame, which holds the equalized signal delayed
by 384 samples, that is the equalized input frame F - 3. Its 128 samples leave in time
order, two per cycle, over 64 consecutive cycles, and output frames are separated by
idle cycles when the input had gaps. out_valid is the payload bit of frame F for all 64
cycles. The valid output is therefore the equalized stream delayed by 384 samples plus
the pipeline latency, and a segment's valid outputs cover its payload positions shifted
back by 384 samples. The filter bank needs three frames of look-ahead and three of
history for each output frame, so a segment needs six frames before its first valid
output. out_seg_start is set on the first cycle of the output frame whose tag has first
set, with the segment's first valid sample on lane 0. Output frames with payload clear
still leave, with out_valid low and unspecified sample values. With unit taps, out = 2x.

The first output cycle of the frame produced with input frame F follows the last input
cycle of frame F by a fixed number of cycles, with or without gaps. With a continuous
input stream, each equalized sample therefore leaves a constant 568 cycles after the
cycle that presented its input sample on ``in_`` (latency_cycles of the bench's workload
run). The 568 cycles are 192 cycles of filter-bank delay (384 samples) and 376 cycles of
pipeline latency, counted from the first input cycle of frame F to the first output
cycle of its output frame. The breakdown is given in Colac-CDEQ Specification, Section
10.1.

3 Timing budgets
================

The port budgets are given in Table 3. Uncertainty is 28 ps for setup and 8 ps for
hold, and the minimum input and output delay is 0 ps. The last column is the part of
the period that is left inside the block after the budget and the setup uncertainty.

.. table:: Table 3. Port budgets, func mode

   ===================  ========  ========  =======================  =============
   Ports                Clock     Period    Budget outside           Left inside
   ===================  ========  ========  =======================  =============
   ``in_*``             clk       941 ps    input delay 376 ps       537 ps
   ``out_*``            clk       941 ps    output delay 423 ps      490 ps
   rst_n, scan_en,      clk       941 ps    input delay 376 ps       537 ps
   test_mode, scan_in
   scan_out             clk       941 ps    output delay 423 ps      490 ps
   ``s_axi_*``          axi_aclk  1,882 ps  input and output delay   819 ps
                                            1,035 ps
   axi_aresetn          axi_aclk  1,882 ps  input delay 1,035 ps     819 ps
   ===================  ========  ========  =======================  =============

The input port registers sit at the outer end of the west channel beside their pins, and
the output port registers at the outer end of the east one. rst_n and axi_aresetn are
synchronous inputs of their clocks. rst_n is registered at its port on clk. The AXI
slave takes the core reset from one register of rst_n on axi_aclk and, for the readies
of core accesses, also from rst_n as sampled at the same edge. axi_aresetn is not
registered at its port. The AXI slave takes it directly as the synchronous reset of its
flops and of its SCRATCH clock-gate enables, within the port's budget. The clk domain
takes the AXI reset from the AXI slave's register of axi_aresetn, because the port's
budget of 1,035 ps leaves too little of a 941 ps clk cycle for a capture on clk.

In shift mode both clocks run at 10 ns. Func mode holds scan_en and test_mode low. Shift
mode holds test_mode high and leaves scan_en free, so the paths from scan_en to the SE
pins of the scan flops and to the test enables of the clock gates are timed for setup
and hold at every corner against the 10 ns shift clock, with the budget of Table 3.
test_mode is held in both modes, so its budget is not timed. The tester drives scan_in
and reads scan_out only while shifting, so in func mode the scan ports' setup is not
timed (two false paths in the func-mode constraints) and their hold is. Shift mode times
both with the budgets of Table 3. make scan-isolation proves on the final netlists that
in func mode no flop captures a scan input and that every scan output carries only a
chain's last flop.
Every partition port is registered at the partition boundary, so each path between a
partition and the top runs from a flip-flop to a flip-flop across one boundary.

4 Register map
==============

Registers are 32 bits wide at byte addresses in a 16-bit space. The AXI-domain
registers at 0x0000 to 0x0008 are served while the core is in reset. The others are in
the clk domain and are reached through the cross-domain handshake. The registers are
listed in Table 4. Reset values apply after the reset of the register's own domain.

.. table:: Table 4. Registers

   =======  ==============  ====  ======  ==========  =====================================
   Address  Name            Dom.  Access  Reset       Description
   =======  ==============  ====  ======  ==========  =====================================
   0x0000   ID              AXI   RO      0x43444551  block identifier
   0x0004   SCRATCH         AXI   RW      0x00000000  scratch word, honours s_axi_wstrb
   0x0008   AXI_STATUS      AXI   RO      see fields  core reset seen by the AXI slave
   0x0100   CTRL            core  RW      0x00000000  run control
   0x0104   STATUS          core  RO      0x00000002  datapath, profile and BIST state
   0x0108   PROFILE_SELECT  core  WO      0x00000000  starts a profile switch, reads 0
   0x010C   SWAP_PAIR       core  RO      0x00000000  first frame pair of the latest swap
   0x0110   PAIR_COUNT      core  RO      0x00000000  frame pairs completed since the
                                                      datapath started, wraps
   0x0114   DROP_COUNT      core  RO      0x00000000  valid input cycles dropped while not
                                                      running, saturates at 0xFFFFFFFF
   0x0118   ERROR           core  RW1C    0x00000000  sticky error flags
   0x011C   ERR_INJECT      core  RW      0x00000000  exchange misalignment for test
   0x0120   BIST_CTRL       core  WO      0x00000000  starts the memory BIST, reads 0
   0x0124   BIST_FAIL_PART  core  RO      0x00000000  failed partition SRAMs
   0x0128   BIST_FAIL_TOP   core  RO      0x00000000  failed profile SRAMs
   0x012C   PARITY_STATUS   core  RW1C    0x00000000  parity errors per memory
   =======  ==============  ====  ======  ==========  =====================================

The fields are given in Table 5. Bits not listed read as 0, and writes to them are
ignored.

.. table:: Table 5. Register fields

   +----------------+------+----------------+------------------------------------------------------+
   | Register       | Bits | Field          | Meaning                                              |
   +================+======+================+======================================================+
   | AXI_STATUS     | 0    | core_in_reset  | 1 while the AXI slave sees rst_n low                 |
   +----------------+------+----------------+------------------------------------------------------+
   | CTRL           | 0    | RUN            | 1 lets the datapath start at the next in_seg_start,  |
   |                |      |                | 0 stops it at the next frame-pair boundary           |
   +----------------+------+----------------+------------------------------------------------------+
   | STATUS         | 0    | running        | the datapath accepts frames                          |
   +----------------+------+----------------+------------------------------------------------------+
   | STATUS         | 1    | drained        | the datapath is stopped and no frame is in flight    |
   |                |      |                | (Colac-CDEQ Specification, Section 7). It reads 0    |
   |                |      |                | while the datapath runs, however long the input      |
   |                |      |                | idles.                                               |
   +----------------+------+----------------+------------------------------------------------------+
   | STATUS         | 2    | busy           | a profile copy or swap is under way                  |
   +----------------+------+----------------+------------------------------------------------------+
   | STATUS         | 3    | bank_valid     | the active bank holds a complete profile             |
   +----------------+------+----------------+------------------------------------------------------+
   | STATUS         | 4    | active_bank    | 0 bank A, 1 bank B                                   |
   +----------------+------+----------------+------------------------------------------------------+
   | STATUS         | 6:5  | active_profile | profile in the active bank. active_bank and          |
   |                |      |                | active_profile change when the first frame carrying  |
   |                |      |                | the new bank is accepted, or, for a swap made while  |
   |                |      |                | the datapath is stopped and drained, when the swap   |
   |                |      |                | is made.                                             |
   +----------------+------+----------------+------------------------------------------------------+
   | STATUS         | 8    | bist_busy      | a BIST is running                                    |
   +----------------+------+----------------+------------------------------------------------------+
   | STATUS         | 9    | bist_done      | the last BIST has finished on all 36 SRAMs. Cleared  |
   |                |      |                | when a BIST starts.                                  |
   +----------------+------+----------------+------------------------------------------------------+
   | STATUS         | 10   | bist_pass      | the last BIST passed on all 36 SRAMs. Cleared when a |
   |                |      |                | BIST starts.                                         |
   +----------------+------+----------------+------------------------------------------------------+
   | PROFILE_SELECT | 1:0  | profile        | profile to copy into the standby banks               |
   +----------------+------+----------------+------------------------------------------------------+
   | SWAP_PAIR      | 31:0 | pair           | PAIR_COUNT when the first frame with the new bank    |
   |                |      |                | was accepted, 0 for a swap made while stopped        |
   +----------------+------+----------------+------------------------------------------------------+
   | PAIR_COUNT     | 31:0 | count          | frame pairs completed since the datapath started     |
   +----------------+------+----------------+------------------------------------------------------+
   | DROP_COUNT     | 31:0 | count          | valid input cycles dropped while not running         |
   +----------------+------+----------------+------------------------------------------------------+
   | ERROR          | 0    | fx_align       | frame starts misaligned at the forward exchange      |
   +----------------+------+----------------+------------------------------------------------------+
   | ERROR          | 1    | ix_align       | frame starts misaligned at the inverse exchange      |
   +----------------+------+----------------+------------------------------------------------------+
   | ERROR          | 2    | seg_misaligned | in_seg_start on a sample that is not the first of a  |
   |                |      |                | frame                                                |
   +----------------+------+----------------+------------------------------------------------------+
   | ERROR          | 3    | seg_odd        | in_seg_start on the first sample of an odd frame     |
   +----------------+------+----------------+------------------------------------------------------+
   | ERROR          | 4    | short_prelude  | the segment's first accepted frame with in_prelude   |
   |                |      |                | clear had f below 6. Set at the first sample of that |
   |                |      |                | frame, even if the frame is later discarded, so at   |
   |                |      |                | most once per segment.                               |
   +----------------+------+----------------+------------------------------------------------------+
   | ERROR          | 5    | parity         | any parity error, set together with a PARITY_STATUS  |
   |                |      |                | bit                                                  |
   +----------------+------+----------------+------------------------------------------------------+
   | ERR_INJECT     | 1:0  | partition      | partition p whose exchange input is slipped          |
   +----------------+------+----------------+------------------------------------------------------+
   | ERR_INJECT     | 4    | slip_forward   | while set, the hub takes the forward exchange input  |
   |                |      |                | from partition p one cycle late                      |
   +----------------+------+----------------+------------------------------------------------------+
   | ERR_INJECT     | 5    | slip_inverse   | the same for the inverse exchange                    |
   +----------------+------+----------------+------------------------------------------------------+
   | BIST_CTRL      | 0    | start          | 1 starts the memory BIST                             |
   +----------------+------+----------------+------------------------------------------------------+
   | BIST_FAIL_PART | 31:0 | fail           | bit 8p + s set when SRAM s of partition p failed     |
   +----------------+------+----------------+------------------------------------------------------+
   | BIST_FAIL_TOP  | 3:0  | fail           | bit s set when profile SRAM s failed                 |
   +----------------+------+----------------+------------------------------------------------------+
   | PARITY_STATUS  | 15:0 | error          | bit 4p + m set when memory m of partition p had a    |
   |                |      |                | parity error                                         |
   +----------------+------+----------------+------------------------------------------------------+

The partition SRAMs are numbered as in Table 6, in the order of the partition's
cfg_bist_fail port. The four 32x46 memories keep the same numbers m in PARITY_STATUS and
in the memory windows.

.. table:: Table 6. Partition SRAM numbers

   ===  ======================  ==================
   s    Memory                  Macro
   ===  ======================  ==================
   0    analysis coefficients   fakeram_32x46
   1    synthesis coefficients  fakeram_32x46
   2    tap bank A              fakeram_32x46
   3    tap bank B              fakeram_32x46
   4    analysis history        fakeregfile_128x64
   5    synthesis overlap       fakeregfile_128x64
   6    reorder A               fakeregfile_64x64
   7    reorder B               fakeregfile_64x64
   ===  ======================  ==================

PAIR_COUNT is cleared when the datapath starts and counts a frame pair when its parity-1
frame has been received. A pair that a segment start cuts short after its parity-0 frame
is not counted. A pair that begins while PAIR_COUNT reads n therefore has index n, and
SWAP_PAIR, which is PAIR_COUNT when the first frame carrying the new bank is accepted,
is the index of the first pair equalized with the new bank. After a swap made while
stopped, SWAP_PAIR reads 0. After a swap made while running it reads 0 only if no pair
had been completed since the datapath started. BIST_FAIL_PART and BIST_FAIL_TOP are cleared when
a BIST starts and hold the result of the last BIST.

4.1 Responses
-------------

The slave serves one access at a time and answers with the responses in Table 7. The
low two address bits are ignored.

.. table:: Table 7. AXI responses

   ========  ==========================================================================
   Response  Cases
   ========  ==========================================================================
   OKAY      every access not listed below, including a write to a read-only register,
             which is ignored
   SLVERR    a write to a core register or a memory window with s_axi_wstrb other than
             4'b1111
   SLVERR    PROFILE_SELECT while busy or while a BIST runs
   SLVERR    BIST_CTRL with bit 0 set unless RUN is clear, the datapath is drained,
             busy is clear and no BIST runs (bit 0 clear is ignored with OKAY)
   SLVERR    a partition memory window access, read or write, unless RUN is clear, the
             datapath is drained, busy is clear and no BIST runs
   SLVERR    a write to the profile being copied while busy is set, and any profile
             window access while a BIST runs
   SLVERR    a core access that the slave had accepted when it saw the core reset
   DECERR    an address outside the registers of Table 4 and the windows of Table 9
   ========  ==========================================================================

4.2 Access latency
------------------

The latency of an access with no other access or copy in the way is given in Table 8, in
axi_aclk cycles from the cycle in which s_axi_arvalid, or s_axi_awvalid and
s_axi_wvalid, are first high to the cycle in which s_axi_rvalid or s_axi_bvalid rises.
The figures were measured in RTL simulation at width 12. While the copy engine runs, a
profile window read waits at most one axi_aclk cycle more. For a core access presented
while the AXI slave sees rst_n low, the latency counts from the first cycle in which it
sees rst_n high.

.. table:: Table 8. AXI access latency

   =========================  ===============
   Target                     axi_aclk cycles
   =========================  ===============
   AXI-domain register        2
   core register              4
   profile window             6
   partition memory window    7
   =========================  ===============

5 Memory windows
================

The CD profiles and the partitions' 32x46 memories are mapped as in Table 9. K is the
subchannel (0 to 255), s the profile, p the partition, m the memory number of Table 6 (0 to 3)
and h the half-word index (0 to 63).

.. table:: Table 9. Memory windows

   ================================  ======================  ======  ===============================
   Address                           Content                 Access  Data
   ================================  ======================  ======  ===============================
   0x1000 + 0x400 s + 4 K            profile s, tap K        RW      [15:0] real, [31:16] imaginary,
                                                                     Q1.15
   0x2000 + 0x400 p + 0x100 m + 4 h  partition p, memory m,  RW      [10:0] value0, [21:11] value1,
                                     half-word h                     parity added by hardware
   ================================  ======================  ======  ===============================

Half-word h of a 32x46 memory is half h & 1 of word h >> 1, and each half holds
{parity, value1, value0}. The values in each memory are placed as in Table 10, with
r = 4j + p and k the subchannel within partition q (K = 64q + k). Reads of a partition
window return 0 in bits 31:22.

.. table:: Table 10. Half-word layout

   ======================  ===========  ====================  ====================
   Memory                  Half-word h  value0                value1
   ======================  ===========  ====================  ====================
   analysis coefficients   j            HA[4j + p]            HA[4j + p + 256]
   synthesis coefficients  2j           HS[r]                 HS[r + 256]
   synthesis coefficients  2j + 1       HS[r + 128]           HS[r + 384]
   tap bank A or B         k            real part of the tap  imaginary part
   ======================  ===========  ====================  ====================

The coefficient memories are not written by the block. After power-up and after a
BIST, software loads them through these windows before it sets RUN.

6 Ports of cdeq_part
====================

The partition's ports are listed in Table 11, where W is TRANSFORM_WIDTH. Every port
is registered at the partition boundary.

.. table:: Table 11. Ports of cdeq_part

   ====================  ===  =====  =================================================
   Port                  Dir  Width  Description
   ====================  ===  =====  =================================================
   clk                   in   1      core clock
   rst_n                 in   1      core reset, registered in the top
   part_index            in   2      partition index p, static
   scan_en, test_mode    in   1      scan shift enable, test mode
   scan_in               in   6      chain inputs
   scan_out              out  6      chain outputs
   dist_valid            in   1      residue sample valid
   dist_frame_start      in   1      first sample of a frame
   dist_tag              in   4      frame tag, with dist_frame_start
   dist_i, dist_q        in   10     residue sample s_p[i]
   fx_out_valid          out  1      forward exchange output, T_p[k] in natural k
   fx_out_frame_start    out  1      k = 0
   fx_out_re, fx_out_im  out  W      T_p[k]
   fx_in_valid           in   1      forward exchange input, X_q[k] in natural k
   fx_in_frame_start     in   1      k = 0
   fx_in_re, fx_in_im    in   W      X_q[k]
   ix_out_valid          out  1      inverse exchange output, U_q[k] in natural k
   ix_out_frame_start    out  1      k = 0
   ix_out_re, ix_out_im  out  W      U_q[k]
   ix_in_valid           in   1      inverse exchange input, Z_p[k] in natural k
   ix_in_frame_start     in   1      k = 0
   ix_in_re, ix_in_im    in   W      Z_p[k]
   mrg_valid             out  1      output sample valid
   mrg_seg_start         out  1      first valid sample of a segment
   mrg_i, mrg_q          out  12     output sample at offset 4j + p
   cfg_valid             in   1      one-cycle configuration request
   cfg_write             in   1      1 write, 0 read
   cfg_mem               in   2      memory m of Table 6
   cfg_addr              in   6      half-word index h
   cfg_wdata             in   23     {parity, value1, value0}
   cfg_bist_start        in   1      one-cycle start of the partition's BIST
   cfg_ack               out  1      one-cycle completion, read data valid with it
   cfg_rdata             out  23     {parity, value1, value0}
   cfg_parity_err        out  4      one-cycle pulse per memory m when a datapath read
                                     finds bad parity
   cfg_bist_done         out  1      set when the BIST ends, cleared by cfg_bist_start
                                     or reset
   cfg_bist_fail         out  8      one bit per SRAM s, valid with cfg_bist_done
   cfg_bank_used         out  1      bank of the latest frame the equalizer started
   ====================  ===  =====  =================================================

The ``dist_`` stream carries one sample every second cycle in continuous operation, and
gaps are allowed. The distributor hands all four partitions their samples in the same
cycle. dist_frame_start marks the first sample of a frame. The analysis starts its
frame once the 32nd sample of the frame is in the history memory, and a
dist_frame_start that arrives before that discards the partial frame.

The exchange streams carry one complex value per cycle, 64 consecutive valid cycles
per frame with frame_start on k = 0. From a partition's fx_out or ix_out register to a
partition's fx_in or ix_in register is 4 cycles. The hub compares the four frame_start
bits of each exchange in every cycle, and a mismatch sets ERROR.fx_align or
ERROR.ix_align. The partition holds the frame tag from an exchange output's frame_start
to the next frame_start at the matching exchange input.

The ``mrg_`` stream carries one sample every second cycle while a frame leaves. The merger
takes the four partitions' samples of one cycle, at offsets 4j to 4j + 3, and issues
offsets 4j and 4j + 1 on ``out_`` in one cycle and 4j + 2 and 4j + 3 in the next.

The top issues a new ``cfg_`` request only after the cfg_ack of the previous one, and
it holds cfg_write, cfg_mem, cfg_addr and cfg_wdata unchanged from the request to its
cfg_ack. A write replaces one half-word by a read-modify-write of its word, and the top
computes the parity bit. The partition serves a request in a cycle that the datapath
leaves free. At the partition's ports, cfg_ack follows cfg_valid by 4 cycles for a read,
or 5 when the datapath takes the memory first, and by 5 cycles for a write, or up to 7
when the datapath is in the way. cfg_bist_done rises 772 cycles after cfg_bist_start.

In cdeq_top a request never meets a datapath read on the memory that it addresses, so
the partition's priority for the datapath is never used there and cfg_ack follows
cfg_valid by exactly 4 cycles for a read and 5 for a write. A window request is sent
only while RUN is clear and the datapath is drained, and the copy engine writes only
the standby tap bank, which no frame in flight reads (Section 7.1).

7 Requests that meet
====================

This section gives the outcome wherever two requests can meet on one address or
resource, or states that their order is free.

7.1 Single-port memories
------------------------

The 32x46 and 256x32 memories have one port each. Their users are listed in Table 12.
The register files are used by the datapath alone and have no AXI window. In them, a
read of a word written in the same cycle returns the old data.

.. table:: Table 12. Users of a single-port memory

   ======================  ==================  ===========================================
   Memory                  Requests            Outcome
   ======================  ==================  ===========================================
   coefficient memories    datapath and AXI    They never meet. The window needs RUN
                           window              clear and the datapath drained, and RUN
                                               cannot be set while a window access is in
                                               flight, since the slave serves one access
                                               at a time and answers a window access only
                                               after the partition has completed it.
   tap bank                datapath and copy   The copy engine writes only the standby
                           engine              bank. Frames carry a bank in their tag only
                                               after the copy into it is complete, and
                                               busy, which blocks the next copy, clears
                                               only after every equalizer has started a
                                               frame accepted after the swap (Table 13).
                                               They never use one bank at once.
   tap bank                AXI window and      The window is refused with SLVERR while
                           copy engine         busy is set.
   tap bank                datapath and AXI    As for the coefficient memories.
                           window
   profile SRAM            AXI read and copy   Both are served in turn and their order is
                           engine              free. The read returns the stored tap,
                                               because the copy does not change it.
   profile SRAM            AXI write and copy  A write to the profile being copied ends
                           engine              with SLVERR while busy is set. Writes to
                                               the other profiles are performed.
   any SRAM                BIST and any other  BIST starts only while RUN is clear, the
                           user                datapath is drained and busy is clear, and
                                               every window access and PROFILE_SELECT is
                                               refused with SLVERR while it runs.
   ======================  ==================  ===========================================

7.2 Control requests
--------------------

The outcomes of control requests that meet are given in Table 13. A CTRL or
PROFILE_SELECT write acts on the input stream at a fixed clk edge, counted from the
axi_aclk edge of its handshake (s_axi_awready and s_axi_wready high with both valids).
The new RUN value applies to the ``in_`` values sampled at the second clk edge after the
handshake, a PROFILE_SELECT write answered OKAY sets busy for those sampled at the
third, and s_axi_bvalid rises at the fourth. An in_seg_start or a pair boundary sampled
earlier sees the old value.

.. table:: Table 13. Control requests

   +------------------------------------+----------------------------------------------------------+
   | Case                               | Outcome                                                  |
   +====================================+==========================================================+
   | PROFILE_SELECT while busy          | SLVERR. The switch under way is not affected.            |
   +------------------------------------+----------------------------------------------------------+
   | PROFILE_SELECT while the datapath  | When the copy is complete, the standby bank becomes      |
   | is stopped and drained             | active at once, bank_valid is set, busy clears and       |
   |                                    | SWAP_PAIR reads 0.                                       |
   +------------------------------------+----------------------------------------------------------+
   | PROFILE_SELECT while the datapath  | From the next frame with parity 0 after the copy, frames |
   | runs                               | carry the new bank. SWAP_PAIR reads the index of that    |
   |                                    | pair, and busy clears once every partition's equalizer   |
   |                                    | has started a frame accepted after the swap, no sooner   |
   |                                    | than 1,024 cycles after the swap and no sooner than 192  |
   |                                    | cycles after the last sample of that frame (Colac-CDEQ   |
   |                                    | Specification, Section 8). If the datapath stops and     |
   |                                    | drains first, busy clears then.                          |
   +------------------------------------+----------------------------------------------------------+
   | RUN cleared while a swap waits for | The datapath stops at the pair boundary, and the swap is |
   | a frame with parity 0              | made once it has drained. SWAP_PAIR reads 0.             |
   +------------------------------------+----------------------------------------------------------+
   | RUN set while busy                 | The datapath starts at the first in_seg_start after busy |
   |                                    | clears, so no frame is equalized with the old bank after |
   |                                    | the switch was requested.                                |
   +------------------------------------+----------------------------------------------------------+
   | RUN set in mid-segment             | Samples are dropped and counted in DROP_COUNT up to the  |
   |                                    | next in_seg_start, where the datapath starts.            |
   +------------------------------------+----------------------------------------------------------+
   | RUN cleared in mid-pair            | The datapath stops after the frame with parity 1 has     |
   |                                    | been received, or at an in_seg_start that cuts the pair  |
   |                                    | short, which is also a pair boundary and still sets      |
   |                                    | ERROR.seg_misaligned or ERROR.seg_odd. The samples from  |
   |                                    | the boundary on are dropped and counted.                 |
   +------------------------------------+----------------------------------------------------------+
   | RUN cleared while the input is     | The datapath stops at once. The rest of the segment is   |
   | idle between two frame pairs       | dropped and counted, and the datapath starts again only  |
   |                                    | at the next in_seg_start after RUN has been set again.   |
   +------------------------------------+----------------------------------------------------------+
   | RUN cleared and set again before   | The datapath goes on, because RUN is read at the         |
   | the pair boundary                  | boundary.                                                |
   +------------------------------------+----------------------------------------------------------+
   | BIST_CTRL or a partition window    | SLVERR.                                                  |
   | access while RUN is set or the     |                                                          |
   | datapath is not drained            |                                                          |
   +------------------------------------+----------------------------------------------------------+
   | BIST start                         | bank_valid is cleared, because the taps are undefined    |
   |                                    | after the BIST.                                          |
   +------------------------------------+----------------------------------------------------------+
   | RUN set while a BIST runs          | The datapath does not start, because bank_valid is clear |
   |                                    | and PROFILE_SELECT is refused until the BIST has ended.  |
   +------------------------------------+----------------------------------------------------------+
   | ERROR or PARITY_STATUS bit cleared | The bit stays set, so no event is lost.                  |
   | in the cycle in which it is set    |                                                          |
   | again                              |                                                          |
   +------------------------------------+----------------------------------------------------------+
   | AXI read and write presented in    | They are served one after the other in a free order. A   |
   | the same cycle                     | master that needs an order waits for the first response. |
   +------------------------------------+----------------------------------------------------------+

7.3 Resets and requests in flight
---------------------------------

The outcomes of a reset of one domain against a request in flight are given in
Table 14.

.. table:: Table 14. Reset against a request in flight

   ============  =================================  ==========================================
   Reset         Request                            Outcome
   ============  =================================  ==========================================
   rst_n         core access accepted by the AXI    SLVERR. A memory window write may or may
                 slave and not yet answered         not have taken effect, and core registers
                                                    return to their reset values.
   rst_n         core access presented during the   No ready for it rises at an axi_aclk edge
                 reset                              at which the AXI slave sees rst_n low. It
                                                    is accepted once the slave sees rst_n
                                                    high, at the latency of Table 8, and
                                                    answered OKAY.
   rst_n         access to an AXI-domain register   Served as usual. An unmapped address gets
                 or unmapped address                DECERR.
   rst_n         frames in flight                   Flushed. out_valid is low until a profile
                                                    is selected and RUN is set again.
   rst_n         profile copy or swap               Abandoned. busy and bank_valid are clear,
                                                    and the standby bank holds a partial copy.
   rst_n         BIST                               Stopped. bist_busy and bist_done are clear
                                                    and the SRAM contents are undefined.
   axi_aresetn   core access accepted by the AXI    A register or memory operation sent to the
                 slave and not yet answered         clk domain completes there, so a write
                                                    takes effect and read data are dropped. No
                                                    response is given.
   axi_aresetn   samples, copy, swap or BIST        Not affected.
   ============  =================================  ==========================================

7.4 First cycle after a reset
-----------------------------

The outcome of a request in the first cycle after a reset ends is given in Table 15.

.. table:: Table 15. First cycle after a reset

   ===========  =============================  ==========================================
   Reset        Request in the first cycle     Outcome
   ===========  =============================  ==========================================
   rst_n        valid input sample             Taken by the input register. RUN is clear,
                                               so the sample is dropped and counted in
                                               DROP_COUNT.
   rst_n        AXI access to a core resource  Accepted once the AXI slave sees rst_n
                                               high, at the latency of Table 8, and
                                               answered OKAY. A read returns the reset
                                               value. It never gets SLVERR.
   axi_aresetn  AXI access                     Accepted and answered by its own
                                               operation. No response of an access from
                                               before the reset is returned.
   ===========  =============================  ==========================================

7.5 Segments and gaps
---------------------

The outcomes for irregular segment starts and gaps are given in Table 16.

.. table:: Table 16. Segments and gaps

   +------------------------------------+----------------------------------------------------------+
   | Case                               | Outcome                                                  |
   +====================================+==========================================================+
   | in_seg_start in mid-frame          | The partial frame is discarded and ERROR.seg_misaligned  |
   |                                    | is set. The new segment starts at that sample with f =   |
   |                                    | 0.                                                       |
   +------------------------------------+----------------------------------------------------------+
   | in_seg_start on the first sample   | The frame becomes frame 0 of the new segment, with       |
   | of an odd frame                    | parity 0, and ERROR.seg_odd is set. No value is held     |
   |                                    | across frames, so nothing else changes. The last three   |
   |                                    | frames of the old segment give no valid output in any    |
   |                                    | case.                                                    |
   +------------------------------------+----------------------------------------------------------+
   | in_seg_start while the datapath is | The sample is dropped and counted unless the datapath    |
   | stopped                            | starts at it, which it does if RUN and bank_valid are    |
   |                                    | set and busy is clear. ERROR.seg_misaligned and          |
   |                                    | ERROR.seg_odd are not set, because they are checked only |
   |                                    | while the datapath runs.                                 |
   +------------------------------------+----------------------------------------------------------+
   | prelude shorter than six frames    | ERROR.short_prelude is set as given in Table 5. Frames   |
   |                                    | with f below 6 are still not marked valid.               |
   +------------------------------------+----------------------------------------------------------+
   | gaps in in_valid                   | The output samples equal those of the same stream        |
   |                                    | without gaps. Output frames stay 64 consecutive cycles   |
   |                                    | and are separated by idle cycles with out_valid low.     |
   +------------------------------------+----------------------------------------------------------+
   | in_seg_start on a cycle with       | Ignored.                                                 |
   | in_valid low                       |                                                          |
   +------------------------------------+----------------------------------------------------------+
   | ERR_INJECT slip set                | A forward slip sets ERROR.fx_align and may set           |
   |                                    | ERROR.ix_align too, and an inverse slip sets             |
   |                                    | ERROR.ix_align. For each frame that met a slipped        |
   |                                    | exchange, out_valid, out_seg_start and the output        |
   |                                    | samples are free.                                        |
   +------------------------------------+----------------------------------------------------------+
