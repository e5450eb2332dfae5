.. ---------------------------------------------------------------------------
.. power_01.rst: where the peak workload's power goes, per cycle
.. ---------------------------------------------------------------------------

=====================================================
Run power_01: power at the peak workload, by cause
=====================================================

The sign-off's power report of run clean_06 (power/instances.tsv of both
levels: OpenSTA on the final netlists with SS parasitics and the gate-level
activity of the workload run, window 13,019 to 14,110 ns, 1,160 clk cycles)
was summed by kind, unit and register group, and the final netlists were
parsed for flip-flops that load through a feedback multiplexer and for the
clock trees. The duty of each memory port came from the RTL bench, built
with Verilator as the sign-off builds it, under a probe module that
instantiates cdeq_tb unchanged and counts the macro pins' enables at every
rising clk edge. The probe and the parsing scripts were kept outside the
repository and are not committed. Both bench runs passed, the workload run
printed the sign-off's window, the four partitions counted alike, and the
gate-level activity agrees with the RTL duties on every memory pin. The
design was not changed. Run clean_07 gives the same totals (80.08 and
347.2 mW).

The block's 347.16 mW is 148.66 mW of memory clock pins (the kit's views:
1.345 pJ on every edge whatever the enables do, 2.859 mW a pin), 57.20 mW
of fixed memory figures, 6.43 mW of memory data pins and leakage, 56.80 mW
of sequential cells, 56.63 mW of combinational cells and 21.43 mW of clock
tree (the specification's Table 20).

Memory port duties in the workload window::

    analysis and synthesis coefficients   ce 0.50
    tap bank B (active)                   ce 0.50
    tap bank A (standby)                  ce 0
    history                               ren 1.00, wen 0.50
    overlap, reorder A and B              ren 1.00, wen 1.00
    profiles 0 to 3 (top)                 ce 0

In the switch run, during the 776 cycles of the profile copy under traffic,
the standby bank's ce is 0.165 (we 0.082), the active bank's 0.455 and the
copied profile memory's 0.37. Section 8 of the specification gives the copy
as 696 cycles; the difference was not traced.

Only 424 of the partition's 7,617 flops load through an enable; the FFT
delay lines (3,024 flops) and the rest take data in every cycle, and flop
outputs toggle 0.37 to 0.50 times a cycle. Every register group with idle
cycles together would save about 1.25 mW in the block. The clock tree's
largest part is the leaf buffers (463 in a partition, 3.49 mW). The delay
chains at the roots and in the trees cost about 1 mW in the block.
Leakage at the power corner is 7.15 mW in the block, 2%.

Gating each memory clock pin by its own enable would save, by the kit's
clock-pin energy, 8.58 mW a partition and 11.44 mW in the top, 45.7 mW in
all. The bench's model of the 32x46 memory, however, checks at each edge
that no two accesses follow each other and makes its output unknown on an
edge without a read, so its clock must keep the edge after each access. A
memory read in every second cycle then saves nothing, and the saving falls
to the standby tap bank (2.86 mW), the history's write clock (1.43 mW) and
the profile memories (2.86 mW each), 28.6 mW, which with the register
groups gives about 317 mW for the block. The specification's Section 12.7
holds the plan. Every saving here is an estimate on the kit's memory views;
none has been built or measured.
