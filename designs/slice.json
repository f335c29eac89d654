{
  "top": "emulator_slice",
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
    "rtl/slice/emulator_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.93,
      "target_ns": 0.93
    }
  ],
  "reset": {
    "port": "reset_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "emulator_core_tb",
    "files": [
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
      "rtl/top/emulator_core.sv",
      "tb/emulator_core_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "instance": "dut.u_slice0",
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
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/slice_func.sdc"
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
