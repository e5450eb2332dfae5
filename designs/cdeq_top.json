{
  "top": "cdeq_top",
  "files": [
    "rtl/cdeq_pkg.sv",
    "rtl/common/cdeq_clock_gate.sv",
    "rtl/common/cdeq_mbist.sv",
    "rtl/common/cdeq_rf_128x64.sv",
    "rtl/common/cdeq_rf_64x64.sv",
    "rtl/common/cdeq_sram_256x32.sv",
    "rtl/common/cdeq_sram_32x46.sv",
    "rtl/part/cdeq_analysis.sv",
    "rtl/part/cdeq_booth_pair.sv",
    "rtl/part/cdeq_cmul.sv",
    "rtl/part/cdeq_equalizer.sv",
    "rtl/part/cdeq_fft_fwd.sv",
    "rtl/part/cdeq_fft_fwd_butterfly.sv",
    "rtl/part/cdeq_fft_inv.sv",
    "rtl/part/cdeq_fft_inv_butterfly.sv",
    "rtl/part/cdeq_fft_inv_rotate.sv",
    "rtl/part/cdeq_part.sv",
    "rtl/part/cdeq_part_cfg.sv",
    "rtl/part/cdeq_reorder.sv",
    "rtl/part/cdeq_rmul.sv",
    "rtl/part/cdeq_sp_arbiter.sv",
    "rtl/part/cdeq_synthesis.sv",
    "rtl/part/cdeq_twiddle.sv",
    "rtl/top/cdeq_axi_slave.sv",
    "rtl/top/cdeq_config.sv",
    "rtl/top/cdeq_distributor.sv",
    "rtl/top/cdeq_exchange.sv",
    "rtl/top/cdeq_input.sv",
    "rtl/top/cdeq_merger.sv",
    "rtl/top/cdeq_profile_store.sv",
    "rtl/top/cdeq_regs.sv",
    "rtl/top/cdeq_reset.sv",
    "rtl/top/cdeq_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "axi_aclk",
      "period_ns": 1.882,
      "target_ns": 1.882
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "axi_aresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "cdeq_tb",
    "files": [
      "tb/cdeq_tb_pkg.sv",
      "tb/cdeq_axi_master.sv",
      "tb/cdeq_stream_driver.sv",
      "tb/cdeq_stream_checker.sv",
      "tb/cdeq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=segments",
      "+test=gaps",
      "+test=runbit",
      "+test=switch",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=axi_errors",
      "+test=parity",
      "+test=align",
      "+test=bist",
      "+test=swap_busy"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cdeq_model.py",
  "macros": [
    "fakeram_32x46",
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "fakeram7_256x32",
    "cdeq_part"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/cdeq_top.func.sdc",
      "constraints/cdeq_top.ports.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_frame",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
