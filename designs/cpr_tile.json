{
  "top": "cpr_tile",
  "files": [
    "rtl/cpr_pkg.sv",
    "rtl/cpr_candidates.sv",
    "rtl/cpr_clock_gate.sv",
    "rtl/cpr_detector_level.sv",
    "rtl/cpr_distance.sv",
    "rtl/cpr_hold_line.sv",
    "rtl/cpr_phase_detector.sv",
    "rtl/cpr_rotator.sv",
    "rtl/cpr_sincos.sv",
    "rtl/cpr_sine_table.sv",
    "rtl/cpr_slicer.sv",
    "rtl/cpr_tile.sv"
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
    "top": "cpr_tile_tb",
    "files": [
      "tb/cpr_bench_pkg.sv",
      "tb/cpr_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 2,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+case=tile_random",
      "+case=tile_gating",
      "+case=tile_reset",
      "+case=tile_slot"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/gibli_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/cpr_tile_func.sdc",
      "constraints/cpr_tile_shift.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
