{
  "top": "sst_lookup",
  "files": [
    "rtl/sst_pkg.sv",
    "rtl/sram_64x256.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x64.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/key_compare.sv",
    "rtl/block_searcher.sv",
    "rtl/filter_unit.sv",
    "rtl/value_reader.sv",
    "rtl/lane.sv",
    "rtl/cmd_ingress.sv",
    "rtl/top_index.sv",
    "rtl/dispatcher.sv",
    "rtl/block_router.sv",
    "rtl/fetch_arbiter.sv",
    "rtl/result_arbiter.sv",
    "rtl/ahb_regs.sv",
    "rtl/config_sync.sv",
    "rtl/status_sync.sv",
    "rtl/dma_pipe.sv",
    "rtl/sst_lookup.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "dma_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "sst_lookup_tb",
    "files": [
      "tb/sst_model_pkg.sv",
      "tb/sst_lookup_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=corrupt +seed=2",
      "+test=backpressure +seed=3",
      "+test=index +seed=4",
      "+test=ahb +seed=5",
      "+test=reset_core +seed=6",
      "+test=reset_fabric +seed=7",
      "+test=reset_both +seed=8",
      "+test=dma +seed=9",
      "+test=review +seed=10",
      "+test=long_values +seed=11"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/sst_model_pkg.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lookup_mps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
