{
  "top": "crosstrack_reader",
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
    "build/rtl_1_3/rtl/reader/crosstrack_reader.sv"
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
    "port": "east_bcast_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "crosstrack_tb",
    "files": [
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
      "build/rtl_1_3/rtl/top/crosstrack_top.sv",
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
    "instance": "dut.u_reader0",
    "plusargs": [
      "+test=workload",
      "+test=latency_max",
      "+test=latency_min",
      "+test=offset_ends",
      "+test=skew_bits",
      "+test=taps_mid_sector",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=axi_phases",
      "+test=coef_backpressure",
      "+test=bank_partial"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/crosstrack_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/crosstrack_reader/grade_1250.mk",
    "sdc": [
      "constraints/crosstrack_reader_1250.sdc"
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
