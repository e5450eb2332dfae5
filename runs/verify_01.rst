.. ---------------------------------------------------------------------------
.. verify_01.rst: bench, coverage and mutants at width 12
.. ---------------------------------------------------------------------------

======================================================
Run verify_01: bench, coverage and mutants at width 12
======================================================

The sign-off command's function checks were run on both configurations at
TRANSFORM_WIDTH = 12 by ``make -j 2 check`` on a clean clone of commit
372dcab, with four threads for the bench and coverage and eight for the
mutants. The bench has eleven runs and the partition is tested in place as
dut.u_part0 to dut.u_part3.

.. table:: Table 1. Function checks

   ==========  ========================  ========================
   Check       cdeq_top                  cdeq_part
   ==========  ========================  ========================
   bench       PASS, 15 of 15 items      PASS, 14 of 14 items
   coverage    99.6% lines, 98.4% br.    99.7% lines, 98.0% br.
   mutants     29 of 30, 18 of 20        29 of 30, 18 of 20
   ==========  ========================  ========================

The workload run printed ``FIGURE cycles_per_frame 64`` and a latency of 568
cycles, constant over the continuous run. The eleven runs take 14.8 s
together at the top level.

The first mutant draw left five survivors at each level. Four of them got
better tests: a saturation case in the gaps run (inverse exchange and tap
product past full scale), profile reads served while the copy runs (switch),
a fault seen only by the late March C- elements (bist), and core resets of 2
to 6 cycles at six points of a frame in flight (reset_core). These survivors
remain::

    note: survivor 21 (all): rtl/common/cdeq_clock_gate.sv:11: u_axi_slave.g_scratch[0].u_gate.scan_en stuck at 1 at pin SE of u_part1.u_cfg.u_field_gate.u_cell
    note: survivor 91 (control): rtl/part/cdeq_sp_arbiter.sv:33: '!datapath_read' stuck at 1, in the logic of u_part1.g_sram[3].u_arbiter.cfg_grant
    note: survivor 106 (control): rtl/part/cdeq_sp_arbiter.sv:33: '!datapath_read' stuck at 1 in 'cfg_request && !datapath_read', in the logic of u_part3.g_sram[0].u_arbiter.cfg_grant
    note: survivor 11 (all): rtl/part/cdeq_part.sv:108: rst_n stuck at 1 in 'if (!rst_n) begin', in the logic of ix_in_frame_start_reg
    note: survivor 96 (control): rtl/part/cdeq_synthesis.sv:117: u_fft_inv.g_stage[1].g_turn.u_rotate.rst_n stuck at 1 in 'if (!rst_n) begin', in the logic of u_synthesis.coef_rd
    note: survivor 111 (control): rtl/part/cdeq_synthesis.sv:88: 'first_pipe[i] <= 1'b0' inverted, in the logic of u_synthesis.first_pipe

No stimulus that the specification allows reaches them. The arbiter's
priority only matters when a configuration access and a datapath read meet
on one memory in one cycle, which the run and busy rules exclude. The forced
clock gate holds configuration fields that only matter during an access. The
three reset mutants change values that the units read only while they are
still in reset, or a segment-start pulse whose valid is low and which the
merger never passes. They are listed here as weaknesses of the bench at the
arbiter and at the first reset cycle, not as proved equivalent.

Gate-level simulation, equivalence and the other sign-off checks were not
run.
