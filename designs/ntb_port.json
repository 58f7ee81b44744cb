{
  "top": "ntb_port",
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
    "rtl/ntb_port.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.8888, "target_ns": 0.8888}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": null,
  "spec": "doc/spec.rst",
  "model": null,
  "macros": ["fakeram_256x128", "fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "flow/ntb_port/setup.tcl", "sdc": ["constraints/ntb_port/func.sdc"]},
  "goal": {"figure": "bench_sustained_beats_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
