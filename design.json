{
  "top": "pacer",
  "files": [
    "rtl/pacer_config_pkg.sv",
    "rtl/lib_clock_gate.sv",
    "rtl/lib_reset_sync.sv",
    "rtl/lib_sync.sv",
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
    "rtl/pacer_slice.sv",
    "rtl/pacer_gated_register.sv",
    "rtl/pacer_timebase.sv",
    "rtl/pacer_command.sv",
    "rtl/pacer_flow_ram.sv",
    "rtl/pacer_multiplier.sv",
    "rtl/pacer_next_departure.sv",
    "rtl/pacer_scrubber.sv",
    "rtl/pacer_flow_table.sv",
    "rtl/pacer_slice_queue.sv",
    "rtl/pacer_issue.sv",
    "rtl/pacer_successor.sv",
    "rtl/pacer_departure_queue.sv",
    "rtl/pacer_registers.sv",
    "rtl/pacer_handshake.sv",
    "rtl/pacer_apb.sv",
    "rtl/pacer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pacer_tb",
    "files": [
      "model/pacer_model_pkg.sv",
      "tb/pacer_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=hazards",
      "+test=sweep",
      "+test=hold",
      "+test=starve",
      "+test=main_reset",
      "+test=apb_reset",
      "+test=order",
      "+test=flood",
      "+test=table"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/pacer_model_pkg.sv",
  "macros": [
    "fakeram7_2048x39",
    "fakeram_256x64",
    "fakeram7_64x256",
    "pacer_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pacer/config.mk",
    "sdc": [
      "constraints/pacer.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
