{
  "top": "stash_engine",
  "files": [
    "rtl/stash_pkg.sv",
    "rtl/secded_enc72.sv",
    "rtl/secded_dec72.sv",
    "rtl/secded_enc64.sv",
    "rtl/secded_dec64.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_64x256.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/ras_fifo.sv",
    "rtl/ras_events.sv",
    "rtl/ingress.sv",
    "rtl/steer.sv",
    "rtl/issue.sv",
    "rtl/pend_buf.sv",
    "rtl/tracker.sv",
    "rtl/retire.sv",
    "rtl/retry.sv",
    "rtl/cpl_queue.sv",
    "rtl/tx_sched.sv",
    "rtl/stash_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.142857,
      "target_ns": 1.142857
    },
    {
      "port": "clk_ras",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ras_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "stash_engine_tb",
    "files": [
      "tb/stash_ref_model.sv",
      "tb/stash_mesh_model.sv",
      "tb/stash_engine_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=long_rtt +seed=2",
      "+test=credits +seed=3",
      "+test=declines +seed=4",
      "+test=completions +seed=5",
      "+test=ecc +seed=6",
      "+test=unexpected +seed=7",
      "+test=config +seed=8",
      "+test=core_reset +seed=9",
      "+test=ras_reset +seed=10",
      "+test=both_resets +seed=11",
      "+test=directed +seed=12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/stash_ref_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/stash_engine_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
