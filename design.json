{
  "top": "rukbat_nr",
  "files": [
    "rtl/adder_tree.sv",
    "rtl/ahb_regs.sv",
    "rtl/block_matcher.sv",
    "rtl/clock_gate.sv",
    "rtl/divide_blend.sv",
    "rtl/line_buffers.sv",
    "rtl/matcher_row_buffer.sv",
    "rtl/pass_accumulator.sv",
    "rtl/pixel_divider.sv",
    "rtl/reset_sync.sv",
    "rtl/rukbat_nr.sv",
    "rtl/sad_engine.sv",
    "rtl/skid_buffer.sv",
    "rtl/sram_256x64.sv",
    "rtl/stream_in.sv",
    "rtl/stream_out.sv",
    "rtl/sync_2ff.sv",
    "rtl/table_copy.sv",
    "rtl/tap_lane.sv",
    "rtl/tap_lanes.sv",
    "rtl/toggle_receiver.sv",
    "rtl/vector_buffer.sv",
    "rtl/window_row.sv",
    "rtl/window_unit.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "rukbat_nr_tb",
    "files": [
      "tb/rukbat_nr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=alternating",
      "+test=heights",
      "+test=backpressure",
      "+test=framing +seed=2",
      "+test=resets",
      "+test=reset_min",
      "+test=ahb",
      "+test=tables",
      "+test=frame_late_row",
      "+test=recovery"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rukbat_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "throughput_ratio",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Statement of Work: Rukbat-NR",
      "Sensor lane remapper (pixel_remap)",
      "High load test project"
    ]
  }
}
