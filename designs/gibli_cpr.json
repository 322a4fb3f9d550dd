{
  "top": "gibli_cpr",
  "files": [
    "rtl/cpr_pkg.sv",
    "rtl/cpr_candidates.sv",
    "rtl/cpr_clock_gate.sv",
    "rtl/cpr_config.sv",
    "rtl/cpr_control.sv",
    "rtl/cpr_detector_level.sv",
    "rtl/cpr_distance.sv",
    "rtl/cpr_hold_line.sv",
    "rtl/cpr_loop.sv",
    "rtl/cpr_offsets.sv",
    "rtl/cpr_phase_detector.sv",
    "rtl/cpr_rotator.sv",
    "rtl/cpr_search.sv",
    "rtl/cpr_sincos.sv",
    "rtl/cpr_sine_table.sv",
    "rtl/cpr_slicer.sv",
    "rtl/cpr_tile.sv",
    "rtl/gibli_cpr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0667,
      "target_ns": 1.0667
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "gibli_cpr_tb",
    "files": [
      "tb/cpr_bench_pkg.sv",
      "tb/gibli_cpr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 5,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+case=workload",
      "+case=reset,reset_edge,restart_reset",
      "+case=config,sync_edge,restart_sync_edge,restart_packets,restart_writes,restart_rewrite,long_runs",
      "+case=enable,reenable,drain_enable,restart_enable,restart_drain,restart_disabled",
      "+case=spacing,restart_gains,spacing_odd",
      "+case=sweep",
      "+case=locked,restart,false_lock_start,false_lock_edge",
      "+case=extremes",
      "+case=step",
      "+case=gaps",
      "+case=search",
      "+case=hold,hold_enable,hold_reset,restart_hold"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/gibli_model.py",
  "macros": [
    "cpr_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/gibli_cpr_func.sdc",
      "constraints/gibli_cpr_shift.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
