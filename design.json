{
  "top": "wave_packer",
  "files": [
    "rtl/wpk_sync.v",
    "rtl/wpk_reset_sync.v",
    "rtl/wpk_clock_gate.v",
    "rtl/wpk_sram_32x46.v",
    "rtl/wpk_ingress.v",
    "rtl/wpk_reuse_lookup.v",
    "rtl/wpk_allocate.v",
    "rtl/wpk_wave_buffer.v",
    "rtl/wpk_drain.v",
    "rtl/wpk_event_counters.v",
    "rtl/wpk_ahb_regs.v",
    "rtl/wpk_mbist.v",
    "rtl/wave_packer.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "ahb_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ahb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "wave_packer_tb",
    "files": [
      "tb/wave_packer_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=reuse",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=small_limits",
      "+test=short_draws",
      "+test=reset_core",
      "+test=reset_ahb",
      "+test=registers",
      "+test=bist",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/wave_packer_model.py",
  "macros": [
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/wave_packer_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_triangles_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
