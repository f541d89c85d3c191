{
  "top": "warbler_rqn",
  "files": [
    "rtl/rqn_pkg.sv",
    "rtl/rqn_ahb_regs.sv",
    "rtl/rqn_cfg_sync.sv",
    "rtl/rqn_clock_gate.sv",
    "rtl/rqn_counters.sv",
    "rtl/rqn_fifo.sv",
    "rtl/rqn_hash.sv",
    "rtl/rqn_ingress.sv",
    "rtl/rqn_merge.sv",
    "rtl/rqn_merge_input.sv",
    "rtl/rqn_mid_switch.sv",
    "rtl/rqn_output_stage.sv",
    "rtl/rqn_passthru.sv",
    "rtl/rqn_path_table.sv",
    "rtl/rqn_release.sv",
    "rtl/rqn_reset_sync.sv",
    "rtl/rqn_rr_arbiter.sv",
    "rtl/rqn_sram_64x64.sv",
    "rtl/rqn_stage1.sv",
    "rtl/rqn_sync_2ff.sv",
    "rtl/rqn_tile.sv",
    "rtl/rqn_vault_group.sv",
    "rtl/warbler_rqn.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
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
      "port": "ahb_hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "warbler_rqn_tb",
    "files": [
      "tb/warbler_rqn_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=resets_core",
      "+test=resets_ahb",
      "+test=resets_both",
      "+test=ahb",
      "+test=backpressure",
      "+test=config",
      "+test=full_rate",
      "+test=backpressure +seed=2",
      "+test=config +seed=3",
      "+test=resets_both +seed=4"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rqn_model.py",
  "macros": [
    "fakeregfile_64x64",
    "rqn_tile"
  ],
  "platform": "asap7",
  "flow": null,
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
