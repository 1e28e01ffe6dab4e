{
  "top": "harstad_skd",
  "files": [
    "rtl/skd_pkg.sv",
    "rtl/skd_clock_gate.sv",
    "rtl/skd_clock_divider.sv",
    "rtl/skd_reset_sync.sv",
    "rtl/skd_sram_256x128.sv",
    "rtl/skd_sram_64x256.sv",
    "rtl/skd_sram_256x64.sv",
    "rtl/skd_value_indexer.sv",
    "rtl/skd_level_decoder.sv",
    "rtl/skd_segment_finder.sv",
    "rtl/skd_row_mapper.sv",
    "rtl/skd_skip_engine.sv",
    "rtl/skd_funnel_shifter.sv",
    "rtl/skd_unpack_array.sv",
    "rtl/skd_output_packer.sv",
    "rtl/skd_axil_regs.sv",
    "rtl/harstad_skd.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.176, "target_ns": 1.176}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "axil_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "harstad_skd_tb",
    "files": ["tb/harstad_skd_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=smoke",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=errors",
      "+test=axil",
      "+test=resets",
      "+test=latency",
      "+test=workload",
      "+test=ahead",
      "+test=review",
      "+test=table",
      "+test=faults"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/skd_model.py",
  "macros": ["fakeram_256x128", "fakeram7_64x256", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/harstad_skd.sdc"]},
  "goal": {"figure": "bench_take_rate", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
