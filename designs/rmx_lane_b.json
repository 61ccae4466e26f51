{
  "top": "rmx_lane_b",
  "files": [
    "rtl/rmx_pkg.sv",
    "rtl/rmx_icg.sv",
    "rtl/rmx_spare_enable.sv",
    "rtl/rmx_sram_64x21.sv",
    "rtl/rmx_sram_128x64.sv",
    "rtl/rmx_sram_256x64.sv",
    "rtl/rmx_sram_256x128.sv",
    "rtl/rmx_pid_cam.sv",
    "rtl/rmx_ingest.sv",
    "rtl/rmx_clock_model.sv",
    "rtl/rmx_queue.sv",
    "rtl/rmx_lane_select.sv",
    "rtl/rmx_mbist.sv",
    "rtl/rmx_lane.sv",
    "rtl/rmx_lane_b.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "oeta_rmx_tb",
    "files": [
      "rtl/rmx_pkg.sv",
      "rtl/rmx_sync.sv",
      "rtl/rmx_reset_sync.sv",
      "rtl/rmx_clamp.sv",
      "rtl/rmx_time.sv",
      "rtl/rmx_sched.sv",
      "rtl/rmx_out.sv",
      "rtl/rmx_apb.sv",
      "rtl/rmx_regs.sv",
      "rtl/oeta_rmx.sv",
      "tb/rmx_model.sv",
      "tb/oeta_rmx_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_lane_b",
    "plusargs": [
      "+test=workload",
      "+test=remap",
      "+test=framing",
      "+test=overload",
      "+test=join",
      "+test=pcr",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=isolate",
      "+test=isolate_apb",
      "+test=registers",
      "+test=memory_fails"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/rmx_model.sv",
  "macros": [
    "fakeram7_64x21",
    "fakeram7_128x64",
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/rmx_lane_b_func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
