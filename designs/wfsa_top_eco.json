{
  "top": "wfsa_top",
  "files": [
    "build/eco/src/rtl/wfsa_tile_pkg.sv",
    "build/eco/src/rtl/wfsa_clock_gate.sv",
    "build/eco/src/rtl/wfsa_sync.sv",
    "build/eco/src/rtl/wfsa_reset_sync.sv",
    "build/eco/src/rtl/wfsa_buf_ram.sv",
    "build/eco/src/rtl/wfsa_desc_ram.sv",
    "build/eco/src/rtl/wfsa_tile_table.sv",
    "build/eco/src/rtl/wfsa_tile_inq.sv",
    "build/eco/src/rtl/wfsa_tile_select.sv",
    "build/eco/src/rtl/wfsa_tile_xform.sv",
    "build/eco/src/rtl/wfsa_tile_issue.sv",
    "build/eco/src/rtl/wfsa_tile_texel.sv",
    "build/eco/src/rtl/wfsa_tile_filter.sv",
    "build/eco/src/rtl/wfsa_tile_blend.sv",
    "build/eco/src/rtl/wfsa_tile_outq.sv",
    "build/eco/src/rtl/wfsa_tile.sv",
    "build/eco/src/rtl/wfsa_regport.sv",
    "build/eco/src/rtl/wfsa_desc.sv",
    "build/eco/src/rtl/wfsa_dispatch.sv",
    "build/eco/src/rtl/wfsa_fill.sv",
    "build/eco/src/rtl/wfsa_collect.sv",
    "build/eco/src/rtl/wfsa_comp.sv",
    "build/eco/src/rtl/wfsa_mbist.sv",
    "build/eco/src/rtl/wfsa_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "reg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "wfsa_tb",
    "files": [
      "build/eco/src/tb/wfsa_model.sv",
      "build/eco/src/tb/wfsa_stim.sv",
      "build/eco/src/tb/wfsa_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=virus",
      "+test=bands",
      "+test=backpressure",
      "+test=desc",
      "+test=fill_order",
      "+test=bist",
      "+test=bist_stuck +stuck_macro=u_buf_t5_b2.u_macro +stuck_bit=17 +stuck_until_ns=4000",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=reset_both",
      "+test=regs"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/src/tb/wfsa_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_128x64",
    "wfsa_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "flow/constraints/wfsa_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
