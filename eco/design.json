{
  "top": "frg_slice",
  "files": [
    "build/clear/src/rtl/frg_sync.sv",
    "build/clear/src/rtl/frg_clock_gate.sv",
    "build/clear/src/rtl/frg_sram_256x64.sv",
    "build/clear/src/rtl/frg_vis_in.sv",
    "build/clear/src/rtl/frg_cordic.sv",
    "build/clear/src/rtl/frg_geometry.sv",
    "build/clear/src/rtl/frg_state_file.sv",
    "build/clear/src/rtl/frg_lane.sv",
    "build/clear/src/rtl/frg_tile.sv",
    "build/clear/src/rtl/frg_drain.sv",
    "build/clear/src/rtl/frg_ctrl.sv",
    "build/clear/src/rtl/frg_apb.sv",
    "build/clear/src/rtl/frg_facet_table.sv",
    "build/clear/src/rtl/frg_slice.sv"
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
    "files": ["build/clear/src/tb/frg_slice_tb.sv"],
    "inc": [],
    "data": ["build/clear/src/tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +cases=build/clear/src/tests/cases/",
      "+test=backpressure +seed=7 +cases=build/clear/src/tests/cases/",
      "+test=reset_traffic +cases=build/clear/src/tests/cases/",
      "+test=reset_minimum +cases=build/clear/src/tests/cases/",
      "+test=reset_apb +cases=build/clear/src/tests/cases/",
      "+test=drain +cases=build/clear/src/tests/cases/",
      "+test=pause_table +cases=build/clear/src/tests/cases/",
      "+test=edges +cases=build/clear/src/tests/cases/",
      "+test=enable +cases=build/clear/src/tests/cases/",
      "+test=enable_resets +cases=build/clear/src/tests/cases/",
      "+test=workload_half +cases=build/clear/src/tests/cases/",
      "+test=read_abort,saturation_q,enable_presetn,clear_word0,clear_ignored,clear_drain,clear_waiting,clear_edge,clear_reset,clear_presetn,clear_enable +cases=build/clear/src/tests/cases/"
    ]
  },
  "spec": "build/clear/src/doc/spec.rst",
  "model": "build/clear/src/model/frg_model.c",
  "macros": ["fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc", "constraints/shift.sdc"]},
  "goal": {"figure": "lane_cycles_per_visibility", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
