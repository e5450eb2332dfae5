=========================
Colac-CDEQ Design Review
=========================

The architecture plan was reviewed against the requirements before any design work
began. Concrete cases were worked through it step by step, and only faults that could
be shown with a failing case were kept.

1 Findings
==========

The findings are listed in Table 1 with the fix now in the specification and the test
or run that covers each. Bench runs are those of the top-level testbench, and the runs
named part_place and top_place are the layout runs kept in runs/.

.. table:: Table 1. Findings of the review

   +-----+----------+-----------------------------------+-------------------------------------+------------------------------+
   | ID  | Severity | Failing case                      | Fix                                 | Covered by                   |
   +=====+==========+===================================+=====================================+==============================+
   | R1  | major    | With hop 128 and a 512-tap        | The synthesis takes its branches in | bench run workload, every    |
   |     |          | prototype, output 128n + r is     | the order 0, 32, 1, 33. The inverse | output sample compared with  |
   |     |          | completed by branch r alone. In   | FFT is built as two interleaved     | the model at two samples per |
   |     |          | natural branch order all 32       | 32-point transforms and a final     | cycle and one frame per 64   |
   |     |          | outputs of a frame complete in    | radix-2 stage, fed by reorder B,    | cycles                       |
   |     |          | its first 32 cycles, while        | and gives that order.               |                              |
   |     |          | mrg_valid allows one sample every |                                     |                              |
   |     |          | second cycle, so 16 samples per   |                                     |                              |
   |     |          | frame and partition are lost.     |                                     |                              |
   +-----+----------+-----------------------------------+-------------------------------------+------------------------------+
   | R2  | major    | The frame-pair arrangement of the | Decided for the per-frame           | the model's equalizer study, |
   |     |          | reference paper holds one frame   | arrangement. Through the 420 ps/nm  | bench runs workload, gaps    |
   |     |          | on each side of the tap and adds  | profile it reaches -25.3 dB against | and switch (CD profiles) and |
   |     |          | two frames of latency, which the  | an ideal compensator and -22.4 dB   | segments (unit taps)         |
   |     |          | planned equalizer stage had no    | of aliasing, against -0.6 dB and    |                              |
   |     |          | room for.                         | +2.3 dB for the frame pair. The two |                              |
   |     |          |                                   | 64x64 memories are plain reorder    |                              |
   |     |          |                                   | buffers.                            |                              |
   +-----+----------+-----------------------------------+-------------------------------------+------------------------------+
   | R3  | major    | With one abstract mirrored four   | The ``dist_`` and ``mrg_`` pins sit | scripts/check_floorplan.tcl  |
   |     |          | times, ``dist_`` pins on the      | at the far end of the horizontal    | (pin sides) and its fault    |
   |     |          | vertical notch edge face the west | notch edge, which faces the north   | case, run top_place_03 with  |
   |     |          | mouth in two copies and the east  | or south mouth in every copy.       | no global-route overflow     |
   |     |          | mouth in the others. About 150    | Distributor and merger run along    |                              |
   |     |          | sample wires would cross the hub  | the hub edges with equal stages.    |                              |
   |     |          | centre.                           |                                     |                              |
   +-----+----------+-----------------------------------+-------------------------------------+------------------------------+
   | R4  | minor    | Under the paper's Equation (1),   | The analysis indexes its window in  | model/check_model.py         |
   |     |          | branch m is fed x[128n - m], so   | ascending order. Partition p takes  | (radix-4 split against the   |
   |     |          | handing residue p to partition p  | x[4i + p] and produces output       | direct MDFT), bench run      |
   |     |          | swaps partitions 1 and 3.         | offsets 4j + p, and the model and   | workload                     |
   |     |          |                                   | RTL share this map.                 |                              |
   +-----+----------+-----------------------------------+-------------------------------------+------------------------------+
   | R5  | minor    | With in_valid high every cycle, a | A frame-start bit on every exchange | bench run align (ERR_INJECT  |
   |     |          | partition slipped by any number   | port, compared in the hub in every  | slip on each exchange)       |
   |     |          | of cycles shows the same valid    | cycle, sets ERROR.fx_align or       |                              |
   |     |          | pattern, so the alignment check   | ERROR.ix_align.                     |                              |
   |     |          | sees nothing.                     |                                     |                              |
   +-----+----------+-----------------------------------+-------------------------------------+------------------------------+
   | R6  | critical | A core reset alone set the bank   | A core reset clears RUN, busy and   | bench run reset_core, in     |
   |     |          | select to A while the SRAMs kept  | bank_valid. The datapath starts     | mid-traffic, during a copy   |
   |     |          | the profile in B, so later frames | only with bank_valid set and busy   | and with RUN set and no      |
   |     |          | were equalized with an unloaded   | clear.                              | profile                      |
   |     |          | or half-copied bank.              |                                     |                              |
   +-----+----------+-----------------------------------+-------------------------------------+------------------------------+
   | R7  | major    | A cross-domain request was        | Four-phase level handshake, and     | bench runs reset_core and    |
   |     |          | cleared on one side only. An AXI  | each side sees the other's reset. A | reset_axi, at each phase of  |
   |     |          | reset left a core acknowledge     | core reset ends an accepted core    | a request                    |
   |     |          | that completed the next access    | access with SLVERR. After an AXI    |                              |
   |     |          | with stale data, and a core reset | reset the core half completes its   |                              |
   |     |          | dropped an acknowledge that the   | operation and returns no            |                              |
   |     |          | AXI side still waited for.        | acknowledge.                        |                              |
   +-----+----------+-----------------------------------+-------------------------------------+------------------------------+
   | R8  | major    | A two-stage reset synchronizer    | Both resets are synchronous inputs, | bench runs reset_core and    |
   |     |          | kept the top in reset for two or  | distributed as pipelined resets     | reset_axi, with an access in |
   |     |          | three cycles after rst_n rose, so | that lead the data. AXI holds ready | the first cycle after each   |
   |     |          | samples were lost and AXI         | low for core resources during a     | reset. The four-state reset  |
   |     |          | accesses got SLVERR.              | core reset and never answers SLVERR | simulation has not been run. |
   |     |          |                                   | for it.                             |                              |
   +-----+----------+-----------------------------------+-------------------------------------+------------------------------+
   | R9  | major    | Nothing could stop the datapath,  | RUN bit with a stop at a frame-pair | bench runs runbit, bist and  |
   |     |          | yet BIST and coefficient writes   | boundary and a drained flag. BIST   | axi_errors                   |
   |     |          | needed it stopped. BIST under     | start and memory window accesses    |                              |
   |     |          | traffic would overwrite live      | end with SLVERR unless the datapath |                              |
   |     |          | memories while out_valid stayed   | is stopped and drained. Contents    |                              |
   |     |          | high.                             | are undefined after BIST.           |                              |
   +-----+----------+-----------------------------------+-------------------------------------+------------------------------+
   | R10 | major    | A second switch during a copy, or | A busy bit covers copy and swap,    | bench run switch, with a     |
   |     |          | a write to the profile being      | and a further switch or a write to  | second PROFILE_SELECT and a  |
   |     |          | copied, left one bank holding     | the source profile ends with        | write to the source profile  |
   |     |          | parts of two profiles.            | SLVERR. The swap follows a complete | while busy                   |
   |     |          |                                   | copy only.                          |                              |
   +-----+----------+-----------------------------------+-------------------------------------+------------------------------+
   | R11 | minor    | Rounding a Q1.15 tap near 1.0 to  | Rounding with saturation, t11 =     | model/check_model.py checks  |
   |     |          | 11 bits gave 1,024, which wrapped | sat11(rnd(t16, 5)).                 | the saturation of the tap    |
   |     |          | to -1.0 and flipped the sign of   |                                     | rounding. Profile 0 holds    |
   |     |          | the DC tap.                       |                                     | the full-scale unit tap      |
   |     |          |                                   |                                     | (32767, 0), used by the      |
   |     |          |                                   |                                     | segments and runbit cases    |
   |     |          |                                   |                                     | and the runs that reuse the  |
   |     |          |                                   |                                     | short case.                  |
   +-----+----------+-----------------------------------+-------------------------------------+------------------------------+
   | R12 | major    | The draft limits locked a port    | Driver and load are set by the      | lock check of signoff run    |
   |     |          | driver and load that the          | project and not locked. The IR      | --only lock,design,bench and |
   |     |          | requirements do not give, left    | corner is locked at SS, and the     | the early sign-off on the    |
   |     |          | the IR corner at typical and had  | related clocks are declared in the  | placed databases, both       |
   |     |          | no related-clock declaration.     | sign-off configuration. Cell limits | levels. The full sign-off    |
   |     |          |                                   | stay at twice the estimates.        | run has not been made.       |
   +-----+----------+-----------------------------------+-------------------------------------+------------------------------+
   | R13 | major    | A die sized from synthesis misses | S was derived from placed           | scripts/check_floorplan.tcl  |
   |     |          | 54%, because scan flops add about | partitions and set to 151.20 um for | (utilization over the L) on  |
   |     |          | four points of utilization and    | 54% over the L after the clock      | every placement, run         |
   |     |          | clock tree, repair and hold       | tree. SRAM clock pins hang on the   | part_place_04 (51.4% placed, |
   |     |          | buffers on the 784 SRAM inputs of | register tree, launching flops sit  | 54.1% after the clock tree), |
   |     |          | each partition add more.          | by the pin edge, and strips are     | the runs table               |
   |     |          |                                   | kept for hold buffers.              |                              |
   +-----+----------+-----------------------------------+-------------------------------------+------------------------------+
   | R14 | major    | Each rail's bump serves about     | The 2.4% at peak power is split as  | run top_place_03 (12.8% per  |
   |     |          | 5,000 um2 at about 1.6 W/mm2, so  | 0.4% in the partition and 2.0% in   | rail on M8 and M9). The      |
   |     |          | spreading on M9 and M8 alone      | the top. The M8 and M9 straps of    | IR-drop analysis of both     |
   |     |          | approaches 4% against a top share | each rail cover at least 8% of      | levels and their sum have    |
   |     |          | of 1.6%.                          | their layer.                        | not been run.                |
   +-----+----------+-----------------------------------+-------------------------------------+------------------------------+
   | R15 | minor    | M4 and M6 track offsets cannot    | One pin layer per notch edge, M4 on | scripts/check_floorplan.tcl  |
   |     |          | both map onto themselves under    | the vertical edge and M5 on the     | (pin layers and tracks) and  |
   |     |          | one mirror axis, so two copies    | horizontal one, with S, notch and   | its fault case, run          |
   |     |          | would get pins off track.         | channel chosen for it.              | top_place_03 (984 partition  |
   |     |          |                                   |                                     | pins on the top's tracks).   |
   |     |          |                                   |                                     | Top routing has not been     |
   |     |          |                                   |                                     | run.                         |
   +-----+----------+-----------------------------------+-------------------------------------+------------------------------+

2 Second review
===============

The plan, revised for the findings of Section 1, was reviewed again in the same way.
Each case is summarized in Table 2 with its outcome in the design.

.. table:: Table 2. Cases of the second review

   +------+------------------------------------------+------------------------------------------+------------------+
   | Case | Failing case                             | Outcome                                  | Covered by       |
   +======+==========================================+==========================================+==================+
   | 1    | A bit-reversed inverse FFT gives the     | Fixed. The inverse FFT is two            | bench run        |
   |      | branch order 0, 32, 16, 48, so a         | interleaved 32-point transforms and a    | workload         |
   |      | partition completes its outputs out of   | radix-2 stage, fed by reorder B, and     |                  |
   |      | time order, which the merger cannot      | gives the order 0, 32, 1, 33.            |                  |
   |      | restore without memory.                  |                                          |                  |
   +------+------------------------------------------+------------------------------------------+------------------+
   | 2    | RUN set in mid-segment started the       | Fixed. The datapath starts at the next   | bench run runbit |
   |      | datapath at the next pair boundary with  | in_seg_start after RUN is set.           |                  |
   |      | stale history, and its outputs were      |                                          |                  |
   |      | marked valid.                            |                                          |                  |
   +------+------------------------------------------+------------------------------------------+------------------+
   | 3    | A reset of one domain orphaned a         | Fixed. A core access in flight during a  | bench runs       |
   |      | cross-domain access. After a core reset  | core reset ends with SLVERR, and its     | reset_core and   |
   |      | the AXI side never got a response, and   | acknowledge is suppressed after an AXI   | reset_axi        |
   |      | after an AXI reset a late acknowledge    | reset.                                   |                  |
   |      | answered the next access.                |                                          |                  |
   +------+------------------------------------------+------------------------------------------+------------------+
   | 4    | A profile selected while stopped waited  | Fixed. The swap is made at once when the | bench run switch |
   |      | for a frame pair that never came, so     | datapath is stopped and drained, and the |                  |
   |      | busy stayed set. Setting RUN first let   | datapath starts only after the swap.     |                  |
   |      | frames through an undefined bank.        |                                          |                  |
   +------+------------------------------------------+------------------------------------------+------------------+
   | 5    | Segments were whole frame pairs in one   | Fixed. Segments and preludes are whole   | bench run        |
   |      | place and whole frames in another, and a | frame pairs. A start on an odd frame     | segments         |
   |      | start on the second frame of a pair had  | sets ERROR.seg_odd, and the frame is     |                  |
   |      | no defined outcome.                      | processed as the new segment's first.    |                  |
   +------+------------------------------------------+------------------------------------------+------------------+

3 Review of the grid and the south pins
=======================================

After the first full pass, the corrected grid sizing and the partition abstract were
reviewed as in Section 1, and the cases are listed in Table 3. The change that followed
(south pins on M7, the abstract stopped at M5 with M6 blocked by the top, and the grid of
the specification's Section 12) was then reviewed in the same way, from the
specification alone, and its cases are listed in Table 4. The runs named are kept in
runs/.


.. table:: Table 3. Cases of the grid and abstract review

   +------+----------+-------------------------------------+-------------------------------------+------------------------------+
   | Case | Severity | Failing case                        | Outcome                             | Covered by                   |
   +======+==========+=====================================+=====================================+==============================+
   | G1   | major    | The disc formula's figures were     | Fixed. The uniform-load form, about | grid estimate top_grid_01,   |
   |      |          | wrong. At 12.8% of M8 and M9 per    | 1.4% at 30%, is kept only as a      | sign-off ir of the top       |
   |      |          | rail with one strap under a bump it | starting point, and the grid is     |                              |
   |      |          | gives 6.6%, not 5%, and about 1.9%  | sized by the estimate on placed     |                              |
   |      |          | at 30% without the uniform-load     | cells (specification, Section 12).  |                              |
   |      |          | term.                               |                                     |                              |
   +------+----------+-------------------------------------+-------------------------------------+------------------------------+
   | G2   | critical | The disc ignores where the load is. | Fixed. M7 carries about 42% per     | grid estimate top_grid_01,   |
   |      |          | The partitions draw about 92% of    | rail outside the hub's width, M8    | sign-off ir of the top       |
   |      |          | the current in the ring outside the | and M9 32% per rail (a third is the |                              |
   |      |          | hub, 16 of the 36 bumps sit over    | deck's limit), and three M9 straps  |                              |
   |      |          | the hub, and two die corners per    | lie under every bump. The estimate  |                              |
   |      |          | rail are 87 um from a bump of that  | gives 1.80% on VDD and 1.90% on     |                              |
   |      |          | rail. A two-dimensional estimate    | VSS.                                |                              |
   |      |          | gives 3.3% at 30% per rail and 2.2% |                                     |                              |
   |      |          | at 45%.                             |                                     |                              |
   +------+----------+-------------------------------------+-------------------------------------+------------------------------+
   | G3   | major    | M7 had no budget. Carrying a        | Fixed. M8 pairs lie every 6.25 um   | grid estimate top_grid_01    |
   |      |          | partition's 0.13 A on one 0.544 um  | over the partitions, and every      | (specification, Section      |
   |      |          | strap per rail every 10.8 um costs  | crossing of an M7 strap with a      | 12.3)                        |
   |      |          | 0.12% at a 10 um M8 feed pitch and  | partition's M6 pin has a 28-cut     |                              |
   |      |          | 0.5% at 20 um.                      | array.                              |                              |
   +------+----------+-------------------------------------+-------------------------------------+------------------------------+
   | G4   | major    | The partition's 0.4% was nearly     | Fixed. The M6 pin straps and the M5 | grid estimate part_grid_02,  |
   |      |          | used as first drawn. M6 fed every   | straps lie every 2.7 um, and the    | sign-off ir of the partition |
   |      |          | 10.8 um costs 0.8 mV of 2.5 mV, and | memories have M5 straps of their    |                              |
   |      |          | the rails with two-cut stacks about | own every 0.96 um. The estimate     |                              |
   |      |          | 1.45e-5 P^2 V for an M5 pitch P.    | gives 0.23% on VDD and 0.19% on     |                              |
   |      |          |                                     | VSS.                                |                              |
   +------+----------+-------------------------------------+-------------------------------------+------------------------------+
   | G5   | major    | An abstract that copies every       | Fixed. The obstructions cover the L | scripts/check_floorplan.tcl  |
   |      |          | routing blockage into its           | on M1 to M5 only, and the top       | with                         |
   |      |          | obstructions, or covers the whole   | blocks M6 over each L. The          | check-floorplan-top-fault    |
   |      |          | box, blocks M7 over the partitions  | floorplan check fails on an         |                              |
   |      |          | and the notch, which stops the      | obstruction above M5 or in the      |                              |
   |      |          | south pins and the hub.             | notch and on a copy without the     |                              |
   |      |          |                                     | top's M6 obstruction.               |                              |
   +------+----------+-------------------------------------+-------------------------------------+------------------------------+

.. table:: Table 4. Cases of the south pin and grid change

   +------+----------+-------------------------------------+-------------------------------------+------------------------------+
   | Case | Severity | Failing case                        | Outcome                             | Covered by                   |
   +======+==========+=====================================+=====================================+==============================+
   | C1   | major    | The specification still gave the    | Fixed. The specification states the | check-floorplan-top-fault,   |
   |      |          | abstract's obstructions on M1 to M6 | router's behaviour, the abstract    | global route of run          |
   |      |          | and said that the global router     | stops at M5 and the top blocks M6   | top_route_03                 |
   |      |          | gives M7 no capacity over a         | over each L, so M7 keeps its        |                              |
   |      |          | partition's L, so the south pins'   | capacity over the L.                |                              |
   |      |          | runs over the L would have none.    |                                     |                              |
   +------+----------+-------------------------------------+-------------------------------------+------------------------------+
   | C2   | major    | scan_in and scan_out of the         | Fixed. The trial top                | make scan-isolation,         |
   |      |          | partitions pass through the top     | read -150 ps before repair and -68  | scan-isolation-fault, run    |
   |      |          | without a register. The top's port  | ps after on u_part3/scan_in[5] in   | top_route_03,                |
   |      |          | takes 376 ps in and 423 ps out, the | func mode (run top_route_03). The   | scripts/flat_timing.tcl      |
   |      |          | partition keeps 513 ps inside, and  | top's func mode now has a           |                              |
   |      |          | the top wire to a north partition   | setup-only false path from scan_in, |                              |
   |      |          | is at least 161 um, 75.6 um of it   | and shift mode times it. Its proof  |                              |
   |      |          | unbuffered M7. A path that meets    | is tb/scan/scan_isolation.py: with  |                              |
   |      |          | both levels' budgets can therefore  | scan_en low, every load of a scan   |                              |
   |      |          | miss flat by up to about 120 ps,    | input is an SI pin whose flop then  |                              |
   |      |          | because the flop's scan-input check | takes D, at both levels. scan_out   |                              |
   |      |          | is timed in func mode too.          | scan_out has the same setup-only    |                              |
   |      |          |                                     | false path since the repair on the  |                              |
   |      |          |                                     | router's guides ended at -54.7 ps   |                              |
   |      |          |                                     | on scan_out[10] (run top_route_04); |                              |
   |      |          |                                     | the proof traces every scan output  |                              |
   |      |          |                                     | back to a scan flop.                |                              |
   +------+----------+-------------------------------------+-------------------------------------+------------------------------+
   | C3   | minor    | The specification's partition grid  | Fixed. Tables 18 and 19 and         | grid estimate part_grid_02   |
   |      |          | figures still described M5 pairs at | Sections 12.4 and 12.5 of the       |                              |
   |      |          | 5.4 um and an estimate of 0.57%,    | specification give the 2.7 um grid  |                              |
   |      |          | over the 0.4% share.                | and its estimate.                   |                              |
   +------+----------+-------------------------------------+-------------------------------------+------------------------------+
   | C4   | minor    | The partition abstract leaves M6    | Fixed. The hand-off view of the     | make handoff                 |
   |      |          | free over the L for the top's flow. | partition carries obstructions on   |                              |
   |      |          | Handed over as it is, it would let  | M1 to M6, and the M1 to M5 view     |                              |
   |      |          | another router put wires on M6 over | stays the top flow's own.           |                              |
   |      |          | the partition's own M6 wiring.      |                                     |                              |
   +------+----------+-------------------------------------+-------------------------------------+------------------------------+
   | C5   | minor    | Three texts were stale. An M7 to M8 | Fixed in the specification, the     | none (text)                  |
   |      |          | array beside a memory carries about | top's port constraints and the      |                              |
   |      |          | 1.1 mA, not under 0.5 mA. The       | interface document.                 |                              |
   |      |          | constraints said that every reset   |                                     |                              |
   |      |          | and test port is registered beside  |                                     |                              |
   |      |          | its pin. The interface put the      |                                     |                              |
   |      |          | input registers next to the         |                                     |                              |
   |      |          | distributor.                        |                                     |                              |
   +------+----------+-------------------------------------+-------------------------------------+------------------------------+

4 Review of the south pin columns
=================================

The south pins were moved into the global router's tile columns that no M7 strap
touches (run top_pins_01). The change was reviewed from the specification alone, on the
scratch placements of that run, and its cases are listed in Table 5.

.. table:: Table 5. Cases of the south pin column change

   +------+----------+-------------------------------------+-------------------------------------+------------------------------+
   | Case | Severity | Failing case                        | Outcome                             | Covered by                   |
   +======+==========+=====================================+=====================================+==============================+
   | D1   | major    | Each of the 170 single-load south   | Fixed. The placement stage moves    | run top_pins_02, the routed  |
   |      |          | nets had its port buffer in the     | each south port buffer into the     | top's port budgets           |
   |      |          | south channel at the die edge, so   | hub's first rows above its pin      |                              |
   |      |          | its wire ran north on M7 to the     | before repair. The south nets'      |                              |
   |      |          | hub, across it and back down the    | guides fell from 25,105 to 12,903   |                              |
   |      |          | channel, unbuffered. The wider row  | um, the longest to 77.0 um, and the |                              |
   |      |          | lengthened this from 25,105 to      | placement's global route needed 3   |                              |
   |      |          | 30,554 um, the longest to 226 um,   | extra iterations (0.5 min).         |                              |
   |      |          | and cost the AXI ports 32 ps on     |                                     |                              |
   |      |          | average on the router's parasitics. |                                     |                              |
   +------+----------+-------------------------------------+-------------------------------------+------------------------------+
   | D2   | minor    | The floorplan took the tile as 15   | Fixed. The floorplan sets the       | run top_pins_02 (0.570 um),  |
   |      |          | times the die height over the M2    | routing layers and reads the        | the top's floorplan check on |
   |      |          | track count, which equals the       | router's own tile size from the     | the router's grid            |
   |      |          | router's 0.570 um only by chance:   | block.                              |                              |
   |      |          | with a uniform 0.039 um M2 pattern  |                                     |                              |
   |      |          | it gives 0.585 um and the router    |                                     |                              |
   |      |          | 0.570 um.                           |                                     |                              |
   +------+----------+-------------------------------------+-------------------------------------+------------------------------+
   | D3   | minor    | The placement stage's column guard  | Fixed. The rule moved into the      | check-floorplan-top-fault    |
   |      |          | passed with no pin found (pins 1    | top's floorplan check, which fails  |                              |
   |      |          | dbu off the edge) and had no fault  | with no grid or no south pin, and   |                              |
   |      |          | case.                               | whose fault case puts test_mode in  |                              |
   |      |          |                                     | a column beside a strap.            |                              |
   +------+----------+-------------------------------------+-------------------------------------+------------------------------+
   | D4   | minor    | The row has 194 slots for 182 pins. | Not changed. The partition side is  | none (the floorplan's error) |
   |      |          | A partition side five 2.16 um steps | fixed at 151.20 um by the frozen    |                              |
   |      |          | smaller (140.40 um) leaves 180, and | outline, and a shortfall stops the  |                              |
   |      |          | the floorplan stops.                | floorplan with the slot count.      |                              |
   +------+----------+-------------------------------------+-------------------------------------+------------------------------+
   | D5   | minor    | With no overflow the router writes  | Fixed in the placement stage, which | run top_pins_02              |
   |      |          | no congestion report, so an older   | deletes the report first. The       |                              |
   |      |          | report stayed in place.             | routing and ECO stages can still    |                              |
   |      |          |                                     | leave an older report; their logs   |                              |
   |      |          |                                     | give the count.                     |                              |
   +------+----------+-------------------------------------+-------------------------------------+------------------------------+

5 Review of the power plan
==========================

The plan of the specification's Section 12.7, to gate each memory clock by its own
access, was reviewed against the requirements, Sections 5 to 10 of the specification,
the RTL, the bench's memory models, the clock tree stage, the constraints and the
sign-off's checks, before any change to the design. The review read files and the kit's
timing views and ran nothing. The findings are listed in Table 5 with their outcome.
None has a covering run yet, because no gate has been built, so the last column gives
the test or run that is to cover each.

.. list-table:: Table 5. Findings on the power plan
   :header-rows: 1
   :widths: 6 10 42 42 30

   * - No.
     - Severity
     - Finding
     - Outcome
     - Covering test or run
   * - E1
     - fault
     - ICGx1_ASAP7_75t_R cannot drive a memory clock pin (0.025 pF): about 203 ps of
       slew at TT and 329 ps at SS, against the 60 ps clock-pin limit.
     - Plan changed: the gate stands ahead of the memory's own leaf buffer, which then
       drives the pin.
     - clock tree stage with the gates, clock-pin slew at TT, early sign-off
   * - E2
     - fault
     - The gate's delay clocks the memory later than its flops, which costs hold on
       every memory input (partition FF hold +5.8 ps, flat +2.6 ps in run clean_06).
     - Open: the gate and its leaf buffer are to be fed from a tree level that brings
       the memory back to its flops' arrival.
     - hold at FF in both modes on the clock tree database, hold buffer count,
       utilization check
   * - E3
     - risk
     - Read paths that use memory data before a register (BIST compare, parity, the
       configuration read-modify-write, the profile read multiplexer) lose setup by the
       same delay.
     - Open, judged with E2.
     - setup from every memory clock pin at SS on the clock tree database
   * - E4
     - fault
     - Nine of the twelve pins of a partition would save nothing and bear the cost of
       E1 to E3.
     - Plan changed: only both tap banks, the history's write clock and the four
       profile memories are gated.
     - the power run after the change
   * - E5
     - risk
     - The clock tree stage re-hangs every memory clock pin on an ungated leaf buffer,
       the gate's output included, and gives a register file's two pins one buffer.
     - Open: the stage is to leave a pin behind a gate and hang the gate instead.
     - per-pin arrival report and the equivalence check after the tree
   * - E6
     - risk
     - With separate read and write gates, the register file's promise that a read in
       the cycle of a write returns the old data rests on the skew between rclk and
       wclk, which no timing arc checks.
     - Open: the skew between the history's two clock pins is to be reported and
       bounded.
     - rclk-to-wclk skew report, BIST on the final netlist
   * - E7
     - fault
     - Section 8 gave a profile copy as 696 cycles. One tap index is issued every 12
       cycles, which gives about 776, as the bench's switch run measured.
     - Fixed in Section 8 (776 cycles, run power_01).
     - switch run (run power_01)
   * - E8
     - fault
     - The copy case was judged from enable duties. With the edge after each access kept,
       the standby bank's clock runs 0.33 of the cycles and the profile memory's 0.67,
       about 5.7 mW over the gated workload.
     - Section 12.7 corrected.
     - a power run on a window of the switch run
   * - E9
     - risk
     - The sign-off judges power and drop on one workload, and the switch run gives no
       window, so the grid can not yet be judged at the higher of the two cases.
     - Open: an own power run with a fixed window on the switch run is to stand in.
     - own power and drop run on the switch window
   * - E10
     - fault
     - The power target had no place in the specification.
     - Fixed: Section 12.7 gives 295 mW at the peak workload as the block's target.
     - the sign-off's power figure
   * - E11
     - fault
     - Run power_01 had no record, and runs/signoff.csv held older figures.
     - Fixed: runs/power_01.rst, and runs/signoff.csv written by the sign-off's --record
       in run clean_08.
     - the sign-off's record check
   * - E12
     - fault
     - The text gave 1.345 pJ on each rising edge; the kit's view charges it on both
       edges, 2.69 pJ a cycle, which gives the 2.859 mW a pin.
     - Fixed in Section 12.7.
     - none (the kit's view)
   * - E13
     - risk
     - A gate enable stuck at one gives back the free clock and no bench output shows
       it, and a delayed-enable flop stuck at zero is caught only on the 32x46 memory.
     - Open: such mutants are to be listed with their reason.
     - the mutant check after the change
   * - E14
     - note
     - In scan shift the memories are clocked and written from shifting flops, as now,
       so their contents are undefined after scan; the delayed-enable flops lengthen the
       chains.
     - Open: to be stated in the integration notes with the new chain lengths.
     - scan flush, four-state check, reset_core run
