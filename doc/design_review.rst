=========================
Colac-CDEQ Design Review
=========================

The architecture plan was reviewed before any design work by reviewers who had no part
in it and were given only the requirements and the plan. They worked concrete cases
through it and reported only faults that they could show, each with its failing case.

1 Findings
==========

The findings of the review are listed in Table 1 with the fix now in the specification
and the test or run that covers each.

.. table:: Table 1. Findings of the review

   +-----+----------+------------------------------------+--------------------------------------+------------------------+
   | ID  | Severity | Failing case                       | Fix                                  | Covered by             |
   +=====+==========+====================================+======================================+========================+
   | R1  | major    | With hop 128 and a 512-tap         | The synthesis takes its branches in  | bench run workload,    |
   |     |          | prototype, output 128n + r is      | the order 0, 32, 1, 33. The inverse  | compared sample by     |
   |     |          | completed by branch r alone. In    | FFT is built as two interleaved      | sample with the        |
   |     |          | natural branch order all 32        | 32-point transforms and a final      | reference model at two |
   |     |          | outputs of a frame complete in its | radix-2 stage, fed by reorder B, and | samples per cycle      |
   |     |          | first 32 cycles, while mrg_valid   | gives that order.                    |                        |
   |     |          | allows one sample every second     |                                      |                        |
   |     |          | cycle, so 16 samples per frame and |                                      |                        |
   |     |          | partition are lost.                |                                      |                        |
   +-----+----------+------------------------------------+--------------------------------------+------------------------+
   | R2  | major    | The frame-pair arrangement of the  | Decided for the per-frame            | reference model        |
   |     |          | reference paper holds one frame on | arrangement, which is exact for a    | report, bench runs     |
   |     |          | each side of the tap and adds two  | frequency-flat tap, while the frame- | workload and segments  |
   |     |          | frames of latency, which the       | pair one mixes frames 2l and 2l + 1. |                        |
   |     |          | planned equalizer stage had no     | The two 64x64 memories are plain     |                        |
   |     |          | room for.                          | reorder buffers.                     |                        |
   +-----+----------+------------------------------------+--------------------------------------+------------------------+
   | R3  | major    | With one abstract mirrored four    | The ``dist_`` and ``mrg_`` pins sit  | floorplan check script |
   |     |          | times, ``dist_`` pins on the       | at the far end of the horizontal     | (pin sides), top       |
   |     |          | vertical notch edge face the west  | notch edge, which faces the north or | placement and          |
   |     |          | mouth in two copies and the east   | south mouth in every copy.           | congestion map         |
   |     |          | mouth in the others. About 150     | Distributor and merger run along the |                        |
   |     |          | sample wires would cross the hub   | hub edges with equal stages.         |                        |
   |     |          | centre.                            |                                      |                        |
   +-----+----------+------------------------------------+--------------------------------------+------------------------+
   | R4  | minor    | Under the paper's Equation (1),    | The analysis indexes its window in   | bench run workload,    |
   |     |          | branch m is fed x[128n - m], so    | ascending order. Partition p takes   | reference model        |
   |     |          | handing residue p to partition p   | x[4i + p] and produces output        |                        |
   |     |          | swaps partitions 1 and 3.          | offsets 4j + p, and the model and    |                        |
   |     |          |                                    | RTL share this map.                  |                        |
   +-----+----------+------------------------------------+--------------------------------------+------------------------+
   | R5  | minor    | With in_valid high every cycle, a  | A frame-start bit on every exchange  | bench run align        |
   |     |          | partition slipped by any number of | port, compared in the hub in every   | (ERR_INJECT slip)      |
   |     |          | cycles shows the same valid        | cycle, sets ERROR.fx_align or        |                        |
   |     |          | pattern, so the alignment check    | ERROR.ix_align.                      |                        |
   |     |          | sees nothing.                      |                                      |                        |
   +-----+----------+------------------------------------+--------------------------------------+------------------------+
   | R6  | critical | A core reset alone set the bank    | A core reset clears RUN, busy and    | bench run reset_core,  |
   |     |          | select to A while the SRAMs kept   | bank_valid. The datapath starts only | with and without a     |
   |     |          | the profile in B, so later frames  | with bank_valid set and busy clear.  | copy in progress       |
   |     |          | were equalized with an unloaded or |                                      |                        |
   |     |          | half-copied bank.                  |                                      |                        |
   +-----+----------+------------------------------------+--------------------------------------+------------------------+
   | R7  | major    | A cross-domain request was cleared | Four-phase level handshake, and each | bench runs reset_core  |
   |     |          | on one side only. An AXI reset     | side sees the other's reset. A core  | and reset_axi, at each |
   |     |          | left a core acknowledge that       | reset ends an accepted core access   | phase of a request     |
   |     |          | completed the next access with     | with SLVERR. After an AXI reset the  |                        |
   |     |          | stale data, and a core reset       | core half completes its operation    |                        |
   |     |          | dropped an acknowledge that the    | and returns no acknowledge.          |                        |
   |     |          | AXI side still waited for.         |                                      |                        |
   +-----+----------+------------------------------------+--------------------------------------+------------------------+
   | R8  | major    | A two-stage reset synchronizer     | Both resets are synchronous inputs,  | bench runs reset_core  |
   |     |          | kept the top in reset for two or   | distributed as pipelined resets that | and reset_axi (access  |
   |     |          | three cycles after rst_n rose, so  | lead the data. AXI holds ready low   | in the first cycle     |
   |     |          | samples were lost and AXI accesses | for core resources during a core     | after each reset),     |
   |     |          | got SLVERR.                        | reset and never answers SLVERR for   | four-state reset       |
   |     |          |                                    | it.                                  | simulation             |
   +-----+----------+------------------------------------+--------------------------------------+------------------------+
   | R9  | major    | Nothing could stop the datapath,   | RUN bit with a stop at a frame-pair  | bench runs runbit,     |
   |     |          | yet BIST and coefficient writes    | boundary and a drained flag. BIST    | bist and axi_errors    |
   |     |          | needed it stopped. BIST under      | start and memory window accesses end |                        |
   |     |          | traffic would overwrite live       | with SLVERR unless the datapath is   |                        |
   |     |          | memories while out_valid stayed    | stopped and drained. Contents are    |                        |
   |     |          | high.                              | undefined after BIST.                |                        |
   +-----+----------+------------------------------------+--------------------------------------+------------------------+
   | R10 | major    | A second switch during a copy, or  | A busy bit covers copy and swap, and | bench run switch, with |
   |     |          | a write to the profile being       | a further switch or a write to the   | back-to-back requests  |
   |     |          | copied, left one bank holding      | source profile ends with SLVERR. The | and a write to the     |
   |     |          | parts of two profiles.             | swap follows a complete copy only.   | source profile         |
   +-----+----------+------------------------------------+--------------------------------------+------------------------+
   | R11 | minor    | Rounding a Q1.15 tap near 1.0 to   | Rounding with saturation, t11 =      | reference model, bench |
   |     |          | 11 bits gave 1,024, which wrapped  | sat11(rnd(t16, 5)).                  | run switch with full-  |
   |     |          | to -1.0 and flipped the sign of    |                                      | scale taps             |
   |     |          | the DC tap.                        |                                      |                        |
   +-----+----------+------------------------------------+--------------------------------------+------------------------+
   | R12 | major    | The draft limits locked a port     | Driver and load are set by the       | lock check, signoff    |
   |     |          | driver and load that the           | project and not locked. The IR       | early and full sign-   |
   |     |          | requirements do not give, left the | corner is locked at SS, and the      | off runs               |
   |     |          | IR corner at typical and had no    | related clocks are declared in the   |                        |
   |     |          | related-clock declaration.         | sign-off configuration. Cell limits  |                        |
   |     |          |                                    | stay at twice the estimates.         |                        |
   +-----+----------+------------------------------------+--------------------------------------+------------------------+
   | R13 | major    | A die sized from synthesis misses  | S is derived from the first fully    | floorplan check script |
   |     |          | 54%, because scan flops add about  | placed partition and then becomes a  | (utilization on the L) |
   |     |          | four points of utilization and     | die-area goal. SRAM clock pins hang  | at every run, runs     |
   |     |          | clock tree, repair and hold        | on the register tree, launching      | table                  |
   |     |          | buffers on the 784 SRAM inputs of  | flops sit by the pin edge, and       |                        |
   |     |          | each partition add more.           | strips are kept for hold buffers.    |                        |
   +-----+----------+------------------------------------+--------------------------------------+------------------------+
   | R14 | major    | Each rail's bump serves about      | The 2.4% at peak power is split as   | signoff ir at both     |
   |     |          | 5,000 um2 at about 1.6 W/mm2, so   | 0.4% in the partition and 2.0% in    | levels, IR-sum script  |
   |     |          | spreading on M9 and M8 alone       | the top. The M8 and M9 straps of     |                        |
   |     |          | approaches 4% against a top share  | each rail cover at least 8% of their |                        |
   |     |          | of 1.6%.                           | layer, and the drop is estimated     |                        |
   |     |          |                                    | against the bump table at floorplan. |                        |
   +-----+----------+------------------------------------+--------------------------------------+------------------------+
   | R15 | minor    | M4 and M6 track offsets cannot     | One pin layer per notch edge, M4 on  | floorplan check        |
   |     |          | both map onto themselves under one | the vertical edge and M5 on the      | script, top routing of |
   |     |          | mirror axis, so two copies would   | horizontal one, with S, notch and    | all four copies        |
   |     |          | get pins off track.                | channel chosen for it.               |                        |
   +-----+----------+------------------------------------+--------------------------------------+------------------------+

2 Second review
===============

A second review of the plan gave the cases in Table 2. Each is stated briefly with its
outcome in the current design.

.. table:: Table 2. Cases of the second review

   +------+------------------------------------+------------------------------------------+------------------+
   | Case | Failing case                       | Outcome in the design                    | Covered by       |
   +======+====================================+==========================================+==================+
   | 1    | A bit-reversed inverse FFT output  | Handled. The inverse FFT is two          | bench run        |
   |      | gives the branch order 0, 32, 16,  | interleaved 32-point decimation-in-time  | workload         |
   |      | 48, so each partition completes    | transforms and a final radix-2 stage,    |                  |
   |      | its outputs out of order and the   | fed by reorder B in the order k = 2      |                  |
   |      | merger, which has no memory, would | rev5(t >> 1) + (t & 1), and it gives 0,  |                  |
   |      | issue samples 0 to 3, then 64 to   | 32, 1, 33.                               |                  |
   |      | 67.                                |                                          |                  |
   +------+------------------------------------+------------------------------------------+------------------+
   | 2    | RUN set in mid-segment started the | Handled. The datapath starts only at an  | bench run runbit |
   |      | datapath at the next pair          | in_seg_start, and a frame is marked      |                  |
   |      | boundary, with a window of dropped | valid only from frame 6 of its segment   |                  |
   |      | frames and stale history, and its  | on.                                      |                  |
   |      | outputs were marked valid.         |                                          |                  |
   +------+------------------------------------+------------------------------------------+------------------+
   | 3    | A reset of one domain orphaned a   | Handled. A core reset ends the accepted  | bench runs       |
   |      | cross-domain access. A core reset  | access with SLVERR. After an AXI reset   | reset_core and   |
   |      | left the AXI side waiting for      | the core half returns no acknowledge, so | reset_axi        |
   |      | ever, and an AXI reset let a late  | the next access gets its own result.     |                  |
   |      | acknowledge complete the next      |                                          |                  |
   |      | access with the wrong data.        |                                          |                  |
   +------+------------------------------------+------------------------------------------+------------------+
   | 4    | A profile selected while RUN was   | Handled. The swap is immediate when the  | bench runs       |
   |      | clear waited for a frame pair that | datapath is stopped and drained, and the | switch and       |
   |      | never came, so busy stayed set.    | datapath starts only with bank_valid set | reset_core       |
   |      | Setting RUN first let frames pass  | and busy clear.                          |                  |
   |      | through an undefined bank.         |                                          |                  |
   +------+------------------------------------+------------------------------------------+------------------+
   | 5    | Segments were whole frame pairs in | Handled. Segments and preludes are whole | bench run        |
   |      | one place and whole frames in      | frame pairs. A start on an odd frame     | segments         |
   |      | another, and a segment start on    | begins the new segment with parity 0 and |                  |
   |      | the second frame of a pair had no  | sets ERROR.seg_odd. The equalizer holds  |                  |
   |      | defined outcome.                   | nothing across frames, so no valid       |                  |
   |      |                                    | output is lost.                          |                  |
   +------+------------------------------------+------------------------------------------+------------------+
