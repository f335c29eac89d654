{
  "top": "emulator_core",
  "files": [
    "rtl/emulator_pkg.sv",
    "rtl/wrappers/clock_gate.sv",
    "rtl/wrappers/synchronizer.sv",
    "rtl/wrappers/reset_synchronizer.sv",
    "rtl/wrappers/delay_line_memory.sv",
    "rtl/wrappers/coefficient_memory.sv",
    "rtl/wrappers/snapshot_memory.sv",
    "rtl/slice/slice_sequencer.sv",
    "rtl/slice/slice_coefficient_write.sv",
    "rtl/slice/lane.sv",
    "rtl/slice/slice_reduction.sv",
    "rtl/slice/emulator_slice.sv",
    "rtl/top/clock_control.sv",
    "rtl/top/bs_port.sv",
    "rtl/top/user_port.sv",
    "rtl/top/direction_control.sv",
    "rtl/top/period_scheduler.sv",
    "rtl/top/snapshot_store.sv",
    "rtl/top/interpolator.sv",
    "rtl/top/coefficient_crossbar.sv",
    "rtl/top/output_rounding.sv",
    "rtl/top/register_file.sv",
    "rtl/top/register_ring.sv",
    "rtl/top/emulator_core.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.93,
      "target_ns": 0.93
    },
    {
      "port": "ring_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "emulator_core_tb",
    "files": [
      "tb/emulator_core_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=switch",
      "+test=sequence",
      "+test=backpressure",
      "+test=resets",
      "+test=gating",
      "+test=snapshots",
      "+test=crossbar",
      "+test=counters",
      "+test=ring",
      "+test=conflicts",
      "+test=directions"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/emulator_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_64x64",
    "fakeregfile_128x64",
    "emulator_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/core_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
