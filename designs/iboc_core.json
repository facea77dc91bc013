{
  "top": "iboc_core",
  "files": [
    "rtl/iboc_async_fifo.v",
    "rtl/iboc_clock_gate.v",
    "rtl/iboc_clock_mux.v",
    "rtl/iboc_comb.v",
    "rtl/iboc_cr.v",
    "rtl/iboc_cr_loop.v",
    "rtl/iboc_cr_sine.v",
    "rtl/iboc_demap.v",
    "rtl/iboc_eq.v",
    "rtl/iboc_fe_rx.v",
    "rtl/iboc_fft.v",
    "rtl/iboc_fft_addr.v",
    "rtl/iboc_fft_butterfly.v",
    "rtl/iboc_fft_cmul.v",
    "rtl/iboc_fft_frames.v",
    "rtl/iboc_fft_twiddle.v",
    "rtl/iboc_ofs_tx.v",
    "rtl/iboc_regs.v",
    "rtl/iboc_rst.v",
    "rtl/iboc_sb_tx.v",
    "rtl/iboc_scan_mux.v",
    "rtl/iboc_spi.v",
    "rtl/iboc_sram_2048x64.v",
    "rtl/iboc_sram_256x32.v",
    "rtl/iboc_sram_256x48.v",
    "rtl/iboc_sram_256x64.v",
    "rtl/iboc_sync.v",
    "rtl/iboc_tcu.v",
    "rtl/iboc_core.v"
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
      "rtl/iboc_chip.v",
      "tb/iboc_tb.sv"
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
      "+case=cutoff +framing=all",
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
