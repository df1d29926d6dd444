{
  "top": "tnr",
  "files": [
    "rtl/tnr_sync.sv",
    "rtl/tnr_reset_sync.sv",
    "rtl/tnr_clock_gate.sv",
    "rtl/tnr_sram_256x128.sv",
    "rtl/tnr_sram_256x64.sv",
    "rtl/tnr_sram_64x28.sv",
    "rtl/tnr_sram_128x64.sv",
    "rtl/tnr_regs.sv",
    "rtl/tnr_cur_in.sv",
    "rtl/tnr_cur_window.sv",
    "rtl/tnr_ref_in.sv",
    "rtl/tnr_ref_window.sv",
    "rtl/tnr_mv_in.sv",
    "rtl/tnr_sequencer.sv",
    "rtl/tnr_fdct.sv",
    "rtl/tnr_noise_table.sv",
    "rtl/tnr_blend_lane.sv",
    "rtl/tnr_idct.sv",
    "rtl/tnr_block_pipe.sv",
    "rtl/tnr_overlap_add.sv",
    "rtl/tnr_out.sv",
    "rtl/tnr.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "cfg_clk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "cfg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "tnr_tb",
    "files": ["tb/tnr_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 30,
    "plusargs": [
      "+workload",
      "+gaps",
      "+refshort",
      "+refskip",
      "+latemv",
      "+clamp",
      "+regs",
      "+heights",
      "+rowschange",
      "+powerup",
      "+rstclk",
      "+rstcfg"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/tnr_model.py",
  "macros": [
    {"name": "fakeram_256x128", "model": "models/fakeram_256x128.v"},
    {"name": "fakeram_256x64", "model": "models/fakeram_256x64.v"},
    {"name": "fakeram7_64x28", "model": "models/fakeram7_64x28.v"},
    {"name": "fakeregfile_128x64", "model": "models/fakeregfile_128x64.v"}
  ],
  "platform": "asap7",
  "flow": {"config": "flow/layout.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_samples_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
