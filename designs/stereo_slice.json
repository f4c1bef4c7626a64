{
  "top": "stereo_slice",
  "files": [
    "rtl/clock_gate.v",
    "rtl/rsqrt_table.v",
    "rtl/rsqrt.v",
    "rtl/sram_256x128.v",
    "rtl/slice_best.v",
    "rtl/slice_booth.v",
    "rtl/slice_colsum.v",
    "rtl/slice_history.v",
    "rtl/slice_lanes.v",
    "rtl/slice_variance.v",
    "rtl/slice_window.v",
    "rtl/stereo_slice.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "stereo_engine_tb",
    "files": [
      "rtl/engine_broadcast.v",
      "rtl/engine_confidence.v",
      "rtl/engine_delay.v",
      "rtl/engine_framing.v",
      "rtl/engine_merge.v",
      "rtl/engine_qdiv.v",
      "rtl/engine_qdiv_step.v",
      "rtl/engine_result.v",
      "rtl/engine_status.v",
      "rtl/engine_subpixel.v",
      "rtl/register_core.v",
      "rtl/register_port.v",
      "rtl/reset_synchronizer.v",
      "rtl/synchronizer.v",
      "rtl/stereo_engine.v",
      "tb/stereo_engine_tb.sv"
    ],
    "inc": [
      "rtl"
    ],
    "data": [
      "tests/cases/workload",
      "tests/cases/flat",
      "tests/cases/directed",
      "tests/cases/framing",
      "tests/cases/core_reset"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=3",
      "+test=directed"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/stereo_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/stereo_slice.func.sdc"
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
