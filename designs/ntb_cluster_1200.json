{
  "top": "ntb_cluster",
  "files": [
    "rtl/ntb_pkg.sv",
    "rtl/ntb_sram_256x128.sv",
    "rtl/ntb_sram_64x256.sv",
    "rtl/ntb_clock_gate.sv",
    "rtl/ntb_ing_parse.sv",
    "rtl/ntb_xlat_cache.sv",
    "rtl/ntb_miss_if.sv",
    "rtl/ntb_data_buf.sv",
    "rtl/ntb_hdr_store.sv",
    "rtl/ntb_order_lists.sv",
    "rtl/ntb_release.sv",
    "rtl/ntb_credit.sv",
    "rtl/ntb_egress.sv",
    "rtl/ntb_port.sv",
    "rtl/ntb_sram_256x32.sv",
    "rtl/ntb_sync.sv",
    "rtl/ntb_reset_sync.sv",
    "rtl/ntb_walker.sv",
    "rtl/ntb_desc_mem.sv",
    "rtl/ntb_rid_map.sv",
    "rtl/ntb_apb_regs.sv",
    "rtl/ntb_apb_core.sv",
    "rtl/ntb_cluster.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8333,
      "target_ns": 0.8333
    },
    {
      "port": "apb_pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ntb_tb",
    "files": [
      "tb/ntb_ref_model.sv",
      "tb/ntb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=ordering",
      "+test=credits",
      "+test=fill_race",
      "+test=walks",
      "+test=rewrite",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=headers",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "tb/ntb_ref_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeram7_256x32",
    "ntb_port"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/ntb_cluster_1200/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sustained_beats_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
