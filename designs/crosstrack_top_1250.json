{
  "top": "crosstrack_top",
  "files": [
    "build/rtl_1_3/rtl/common/crosstrack_pkg.sv",
    "build/rtl_1_3/rtl/common/clock_gate.sv",
    "build/rtl_1_3/rtl/common/register_node.sv",
    "build/rtl_1_3/rtl/common/relay_station.sv",
    "build/rtl_1_3/rtl/common/reset_sync.sv",
    "build/rtl_1_3/rtl/reader/broadcast_stage.sv",
    "build/rtl_1_3/rtl/reader/coefficient_bank.sv",
    "build/rtl_1_3/rtl/reader/coefficient_memory.sv",
    "build/rtl_1_3/rtl/reader/coefficient_streamer.sv",
    "build/rtl_1_3/rtl/reader/correlator.sv",
    "build/rtl_1_3/rtl/reader/estimate_sequencer.sv",
    "build/rtl_1_3/rtl/reader/fit_solver.sv",
    "build/rtl_1_3/rtl/reader/multiply_accumulate.sv",
    "build/rtl_1_3/rtl/reader/offset_stage.sv",
    "build/rtl_1_3/rtl/reader/reader_registers.sv",
    "build/rtl_1_3/rtl/reader/restoring_divider.sv",
    "build/rtl_1_3/rtl/reader/sample_delay.sv",
    "build/rtl_1_3/rtl/reader/sample_memory.sv",
    "build/rtl_1_3/rtl/reader/sample_stage.sv",
    "build/rtl_1_3/rtl/reader/crosstrack_reader.sv",
    "build/rtl_1_3/rtl/top/axi_slave.sv",
    "build/rtl_1_3/rtl/top/broadcast_launch.sv",
    "build/rtl_1_3/rtl/top/clock_divider.sv",
    "build/rtl_1_3/rtl/top/control_registers.sv",
    "build/rtl_1_3/rtl/top/decision_input.sv",
    "build/rtl_1_3/rtl/top/gram_accumulator.sv",
    "build/rtl_1_3/rtl/top/response_rebuild.sv",
    "build/rtl_1_3/rtl/top/servo_output.sv",
    "build/rtl_1_3/rtl/top/skew_buffer.sv",
    "build/rtl_1_3/rtl/top/skew_memory.sv",
    "build/rtl_1_3/rtl/top/crosstrack_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_axi_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "crosstrack_tb",
    "files": [
      "tb/crosstrack_bench_pkg.sv",
      "tb/axi_master.sv",
      "tb/equalizer_model.sv",
      "tb/servo_monitor.sv",
      "tb/crosstrack_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency_max",
      "+test=latency_min",
      "+test=offset_ends",
      "+test=skew_range",
      "+test=taps_mid_sector",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=axi_phases",
      "+test=coef_backpressure",
      "+test=bank_partial",
      "+test=status_clear"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/crosstrack_model.py",
  "macros": [
    "fakeram7_256x32",
    "fakeregfile_128x64",
    "fakeram7_64x256",
    "crosstrack_reader"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/crosstrack_top/grade_1250.mk",
    "sdc": [
      "constraints/crosstrack_top_1250.sdc"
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
