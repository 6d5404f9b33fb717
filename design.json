{
  "top": "limonite",
  "files": [
    "rtl/limonite_pkg.sv",
    "rtl/acs_array.sv",
    "rtl/acs_unit.sv",
    "rtl/branch_metrics.sv",
    "rtl/capture.sv",
    "rtl/clock_gate.sv",
    "rtl/convolutional_encoder.sv",
    "rtl/crc16_check.sv",
    "rtl/demapper.sv",
    "rtl/detector.sv",
    "rtl/reestimator.sv",
    "rtl/regenerator.sv",
    "rtl/register_file.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/result_output.sv",
    "rtl/scheduler.sv",
    "rtl/slot_ring.sv",
    "rtl/sram_1024x8.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_512x32.sv",
    "rtl/synchronizer.sv",
    "rtl/traceback.sv",
    "rtl/viterbi.sv",
    "rtl/limonite.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.195,
      "target_ns": 12.195
    },
    {
      "port": "reg_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "limonite_tb",
    "files": [
      "tb/limonite_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 5,
    "plusargs": [
      "+test=workload",
      "+test=single",
      "+test=collisions",
      "+test=empty",
      "+test=short_slots",
      "+test=late_samples",
      "+test=off_grid",
      "+test=settings",
      "+test=core_reset",
      "+test=reg_reset"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/limonite_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_8x1024_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "slot_period_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
