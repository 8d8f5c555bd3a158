{
  "top": "frg_slice",
  "files": [
    "rtl/frg_sync.sv",
    "rtl/frg_clock_gate.sv",
    "rtl/frg_sram_256x64.sv",
    "rtl/frg_vis_in.sv",
    "rtl/frg_cordic.sv",
    "rtl/frg_geometry.sv",
    "rtl/frg_state_file.sv",
    "rtl/frg_lane.sv",
    "rtl/frg_tile.sv",
    "rtl/frg_drain.sv",
    "rtl/frg_ctrl.sv",
    "rtl/frg_apb.sv",
    "rtl/frg_facet_table.sv",
    "rtl/frg_slice.sv"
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
    "files": ["tb/frg_slice_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=7",
      "+test=reset_traffic",
      "+test=reset_minimum",
      "+test=reset_apb",
      "+test=drain",
      "+test=pause_table",
      "+test=edges",
      "+test=enable",
      "+test=enable_resets",
      "+test=workload_half",
      "+test=read_abort,saturation_q,enable_presetn,clear_word0,clear_ignored,clear_drain,clear_waiting,clear_edge,clear_reset,clear_presetn,clear_enable,clear_request_reset"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/frg_model.c",
  "macros": ["fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc", "constraints/shift.sdc"]},
  "goal": {"figure": "lane_cycles_per_visibility", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
