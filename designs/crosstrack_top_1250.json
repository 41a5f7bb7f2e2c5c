{
  "top": "crosstrack_top",
  "files": [
    "rtl/common/crosstrack_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/register_node.sv",
    "rtl/common/relay_station.sv",
    "rtl/common/reset_sync.sv",
    "rtl/reader/broadcast_stage.sv",
    "rtl/reader/coefficient_bank.sv",
    "rtl/reader/coefficient_memory.sv",
    "rtl/reader/coefficient_streamer.sv",
    "rtl/reader/correlator.sv",
    "rtl/reader/estimate_sequencer.sv",
    "rtl/reader/fit_solver.sv",
    "rtl/reader/multiply_accumulate.sv",
    "rtl/reader/offset_stage.sv",
    "rtl/reader/reader_registers.sv",
    "rtl/reader/restoring_divider.sv",
    "rtl/reader/sample_delay.sv",
    "rtl/reader/sample_memory.sv",
    "rtl/reader/sample_stage.sv",
    "rtl/reader/crosstrack_reader.sv",
    "rtl/top/axi_slave.sv",
    "rtl/top/broadcast_launch.sv",
    "rtl/top/clock_divider.sv",
    "rtl/top/control_registers.sv",
    "rtl/top/decision_input.sv",
    "rtl/top/gram_accumulator.sv",
    "rtl/top/response_rebuild.sv",
    "rtl/top/servo_output.sv",
    "rtl/top/skew_buffer.sv",
    "rtl/top/skew_memory.sv",
    "rtl/top/crosstrack_top.sv"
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
    "config": "flow/crosstrack_top/release_1_7.mk",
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
