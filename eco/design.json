{
  "top": "frg_slice",
  "files": [
    "build/eco/src/rtl/frg_sync.sv",
    "build/eco/src/rtl/frg_clock_gate.sv",
    "build/eco/src/rtl/frg_sram_256x64.sv",
    "build/eco/src/rtl/frg_vis_in.sv",
    "build/eco/src/rtl/frg_cordic.sv",
    "build/eco/src/rtl/frg_geometry.sv",
    "build/eco/src/rtl/frg_state_file.sv",
    "build/eco/src/rtl/frg_lane.sv",
    "build/eco/src/rtl/frg_tile.sv",
    "build/eco/src/rtl/frg_drain.sv",
    "build/eco/src/rtl/frg_ctrl.sv",
    "build/eco/src/rtl/frg_apb.sv",
    "build/eco/src/rtl/frg_facet_table.sv",
    "build/eco/src/rtl/frg_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "presetn", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "frg_slice_tb",
    "files": ["build/eco/src/tb/frg_slice_tb.sv"],
    "inc": [],
    "data": ["build/eco/src/tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +cases=build/eco/src/tests/cases/",
      "+test=backpressure +seed=7 +cases=build/eco/src/tests/cases/",
      "+test=reset_traffic +cases=build/eco/src/tests/cases/",
      "+test=reset_minimum +cases=build/eco/src/tests/cases/",
      "+test=reset_apb +cases=build/eco/src/tests/cases/",
      "+test=drain +cases=build/eco/src/tests/cases/",
      "+test=pause_table +cases=build/eco/src/tests/cases/",
      "+test=edges +cases=build/eco/src/tests/cases/",
      "+test=enable +cases=build/eco/src/tests/cases/",
      "+test=enable_resets +cases=build/eco/src/tests/cases/",
      "+test=workload_half +cases=build/eco/src/tests/cases/"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco/src/model/frg_model.c",
  "macros": ["fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc", "constraints/shift.sdc"]},
  "goal": {"figure": "lane_cycles_per_visibility", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
