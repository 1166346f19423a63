{
  "top": "pacer_slice",
  "files": [
    "rtl/pacer_config_pkg.sv",
    "rtl/lib_clock_gate.sv",
    "rtl/slice_gated_register.sv",
    "rtl/slice_min2.sv",
    "rtl/slice_min4.sv",
    "rtl/slice_leaf_ram.sv",
    "rtl/slice_l1_ram.sv",
    "rtl/slice_leaf_lane.sv",
    "rtl/slice_l1_level.sv",
    "rtl/slice_l2_word.sv",
    "rtl/slice_l2_level.sv",
    "rtl/slice_root.sv",
    "rtl/pacer_slice.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.25, "target_ns": 1.25}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "pacer_slice_tb",
    "files": ["model/pacer_model_pkg.sv", "tb/pacer_slice_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 20,
    "plusargs": ["+test=workload", "+test=slots", "+test=reset", "+test=stall"],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/pacer_model_pkg.sv",
  "macros": ["fakeram_256x64", "fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "flow/pacer_slice/config.mk", "sdc": ["constraints/pacer_slice.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
