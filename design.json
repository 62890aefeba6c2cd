{
  "top": "poteau_qkv",
  "files": [
    "rtl/qkv_clock_gate.sv",
    "rtl/qkv_sram_64x256.sv",
    "rtl/qkv_sram_256x64.sv",
    "rtl/qkv_sram_128x64.sv",
    "rtl/qkv_sram_64x21.sv",
    "rtl/qkv_sram_256x32.sv",
    "rtl/qkv_mac_lane.sv",
    "rtl/qkv_lane_group.sv",
    "rtl/qkv_weight_intake.sv",
    "rtl/qkv_act_buffer.sv",
    "rtl/qkv_rope_tables.sv",
    "rtl/qkv_drain.sv",
    "rtl/qkv_query_out.sv",
    "rtl/qkv_kv_writer.sv",
    "rtl/qkv_config.sv",
    "rtl/poteau_qkv.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.709,
      "target_ns": 0.709
    },
    {
      "port": "cfg_clk",
      "period_ns": 1.418,
      "target_ns": 1.418
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "poteau_qkv_tb",
    "files": [
      "tb/qkv_sram_log_pkg.sv",
      "tb/models/fakeram7_64x256.sv",
      "tb/models/fakeram_256x64.sv",
      "tb/models/fakeram7_128x64.sv",
      "tb/models/fakeram7_64x21.sv",
      "tb/models/fakeram7_256x32.sv",
      "tb/qkv_tb_pkg.sv",
      "tb/poteau_qkv_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=review",
      "+test=advance",
      "+test=backpressure",
      "+test=skid",
      "+test=framing",
      "+test=collisions",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=extremes",
      "+test=lookup",
      "+test=errors"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/poteau_model/block.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x64",
    "fakeram7_128x64",
    "fakeram7_64x21",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "layer_cycles_at_64_lanes",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
