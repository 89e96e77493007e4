{
  "top": "stettler",
  "files": [
    "build/eco/rtl/stettler_pkg.sv",
    "build/eco/rtl/clock_gate.sv",
    "build/eco/rtl/reset_tree.sv",
    "build/eco/rtl/axis_skid.sv",
    "build/eco/rtl/right_row_ram.sv",
    "build/eco/rtl/left_row_ram.sv",
    "build/eco/rtl/plane_row_ram.sv",
    "build/eco/rtl/row_slice.sv",
    "build/eco/rtl/window_sum.sv",
    "build/eco/rtl/compare_select.sv",
    "build/eco/rtl/configuration.sv",
    "build/eco/rtl/lfsr.sv",
    "build/eco/rtl/reprojector.sv",
    "build/eco/rtl/left_row_writer.sv",
    "build/eco/rtl/right_row_writer.sv",
    "build/eco/rtl/luma_window.sv",
    "build/eco/rtl/left_window_buffer.sv",
    "build/eco/rtl/sequencer.sv",
    "build/eco/rtl/candidate_select.sv",
    "build/eco/rtl/plane_row_writer.sv",
    "build/eco/rtl/result_reorder.sv",
    "build/eco/rtl/stettler.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "stettler_tb",
    "files": [
      "tb/*.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1 +gaps=30 +stall=30",
      "+test=stalls +seed=2 +gaps=60 +stall=10",
      "+test=stalls +seed=3 +gaps=10 +stall=60",
      "+test=borders",
      "+test=sizes +seed=4 +gaps=15 +stall=15",
      "+test=config +seed=5 +gaps=20 +stall=20",
      "+test=resets +seed=6 +gaps=20 +stall=20",
      "+test=resets +seed=7",
      "+test=idle +idle=400"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/stettler_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "period_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
