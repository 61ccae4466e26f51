{
  "top": "rmx_lane_b",
  "files": [
    "build/eco/source/rtl/rmx_pkg.sv",
    "build/eco/source/rtl/rmx_icg.sv",
    "build/eco/source/rtl/rmx_spare_enable.sv",
    "build/eco/source/rtl/rmx_sram_64x21.sv",
    "build/eco/source/rtl/rmx_sram_128x64.sv",
    "build/eco/source/rtl/rmx_sram_256x64.sv",
    "build/eco/source/rtl/rmx_sram_256x128.sv",
    "build/eco/source/rtl/rmx_pid_cam.sv",
    "build/eco/source/rtl/rmx_ingest.sv",
    "build/eco/source/rtl/rmx_clock_model.sv",
    "build/eco/source/rtl/rmx_queue.sv",
    "build/eco/source/rtl/rmx_lane_select.sv",
    "build/eco/source/rtl/rmx_mbist.sv",
    "build/eco/source/rtl/rmx_lane.sv",
    "build/eco/source/rtl/rmx_lane_b.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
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
      "build/eco/source/rtl/rmx_pkg.sv",
      "build/eco/source/rtl/rmx_sync.sv",
      "build/eco/source/rtl/rmx_reset_sync.sv",
      "build/eco/source/rtl/rmx_clamp.sv",
      "build/eco/source/rtl/rmx_time.sv",
      "build/eco/source/rtl/rmx_sched.sv",
      "build/eco/source/rtl/rmx_out.sv",
      "build/eco/source/rtl/rmx_apb.sv",
      "build/eco/source/rtl/rmx_regs.sv",
      "build/eco/source/rtl/oeta_rmx.sv",
      "build/eco/source/tb/rmx_model.sv",
      "build/eco/source/tb/oeta_rmx_tb.sv"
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
  "model": "build/eco/source/tb/rmx_model.sv",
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
