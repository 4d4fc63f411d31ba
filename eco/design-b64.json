{
  "top": "icache",
  "files": [
    "build/icache/b64/src/rtl/icache_sram_512x64.sv",
    "build/icache/b64/src/rtl/icache_sram_512x32.sv",
    "build/icache/b64/src/rtl/icache_sram_64x64.sv",
    "build/icache/b64/src/rtl/icache_clock_gate.sv",
    "build/icache/b64/src/rtl/icache_sync.sv",
    "build/icache/b64/src/rtl/icache_reset_sync.sv",
    "build/icache/b64/src/rtl/icache_predecode.sv",
    "build/icache/b64/src/rtl/icache_apb.sv",
    "build/icache/b64/src/rtl/icache_regs.sv",
    "build/icache/b64/src/rtl/icache_fetch_addr.sv",
    "build/icache/b64/src/rtl/icache_btic.sv",
    "build/icache/b64/src/rtl/icache_tag.sv",
    "build/icache/b64/src/rtl/icache_way_capture.sv",
    "build/icache/b64/src/rtl/icache_way_select.sv",
    "build/icache/b64/src/rtl/icache_align.sv",
    "build/icache/b64/src/rtl/icache_queue.sv",
    "build/icache/b64/src/rtl/icache_refill.sv",
    "build/icache/b64/src/rtl/icache.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 9.09,
      "target_ns": 9.09
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "icache_tb",
    "files": [
      "build/icache/b64/src/tb/icache_tb_pkg.sv",
      "build/icache/b64/src/tb/icache_tb_apb_master.sv",
      "build/icache/b64/src/tb/icache_tb_axi_slave.sv",
      "build/icache/b64/src/tb/icache_tb_core.sv",
      "build/icache/b64/src/tb/icache_tb_checks.sv",
      "build/icache/b64/src/tb/icache_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency +seed=1",
      "+test=random +seed=1",
      "+test=random +seed=2 +backpressure",
      "+test=btic +seed=1",
      "+test=straddle +seed=1",
      "+test=parity +seed=1",
      "+test=axi_error +seed=1",
      "+test=invalidate +seed=1",
      "+test=reset_core +seed=1",
      "+test=reset_apb +seed=1",
      "+test=regs +seed=1"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/icache/b64/src/tb/icache_tb_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hit_ipc_x100",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
