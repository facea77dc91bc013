{
  "top": "iboc_core",
  "files": [
    "build/eco/src/rtl/iboc_async_fifo.v",
    "build/eco/src/rtl/iboc_clock_gate.v",
    "build/eco/src/rtl/iboc_clock_mux.v",
    "build/eco/src/rtl/iboc_comb.v",
    "build/eco/src/rtl/iboc_cr.v",
    "build/eco/src/rtl/iboc_cr_loop.v",
    "build/eco/src/rtl/iboc_cr_sine.v",
    "build/eco/src/rtl/iboc_demap.v",
    "build/eco/src/rtl/iboc_eq.v",
    "build/eco/src/rtl/iboc_fe_rx.v",
    "build/eco/src/rtl/iboc_fft.v",
    "build/eco/src/rtl/iboc_fft_addr.v",
    "build/eco/src/rtl/iboc_fft_butterfly.v",
    "build/eco/src/rtl/iboc_fft_cmul.v",
    "build/eco/src/rtl/iboc_fft_frames.v",
    "build/eco/src/rtl/iboc_fft_twiddle.v",
    "build/eco/src/rtl/iboc_ofs_tx.v",
    "build/eco/src/rtl/iboc_regs.v",
    "build/eco/src/rtl/iboc_rst.v",
    "build/eco/src/rtl/iboc_sb_tx.v",
    "build/eco/src/rtl/iboc_scan_mux.v",
    "build/eco/src/rtl/iboc_spi.v",
    "build/eco/src/rtl/iboc_sram_2048x64.v",
    "build/eco/src/rtl/iboc_sram_256x32.v",
    "build/eco/src/rtl/iboc_sram_256x48.v",
    "build/eco/src/rtl/iboc_sram_256x64.v",
    "build/eco/src/rtl/iboc_sync.v",
    "build/eco/src/rtl/iboc_tcu.v",
    "build/eco/src/rtl/iboc_core.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 11.111,
      "target_ns": 11.111
    },
    {
      "port": "fe_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "spi_sck",
      "period_ns": 100.0,
      "target_ns": 100.0
    },
    {
      "port": "test_clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "iboc_tb",
    "files": [
      "build/eco/src/rtl/iboc_chip.v",
      "build/eco/src/tb/iboc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_core",
    "plusargs": [
      "+case=workload",
      "+case=burst",
      "+case=levels",
      "+case=retune",
      "+case=reject",
      "+case=fresh",
      "+case=weakfresh",
      "+case=resets",
      "+case=spi",
      "+case=cutoff",
      "+test=scan +case=spi",
      "+test=shiftfill"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/iboc_model.py",
  "macros": [
    "RM_IHPSG13_1P_2048x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/iboc_core/config.mk",
    "sdc": [
      "constraints/iboc_core.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
