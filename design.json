{
  "top": "oeta_rmx",
  "files": [
    "rtl/rmx_pkg.sv",
    "rtl/rmx_sync.sv",
    "rtl/rmx_reset_sync.sv",
    "rtl/rmx_icg.sv",
    "rtl/rmx_clamp.sv",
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
    "rtl/rmx_lane_b.sv",
    "rtl/rmx_time.sv",
    "rtl/rmx_sched.sv",
    "rtl/rmx_out.sv",
    "rtl/rmx_apb.sv",
    "rtl/rmx_regs.sv",
    "rtl/oeta_rmx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "oeta_rmx_tb",
    "files": [
      "tb/rmx_model.sv",
      "tb/oeta_rmx_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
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
    "fakeram_256x128",
    "rmx_lane_b"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/oeta_rmx_func.sdc"
    ]
  },
  "goal": {
    "figure": "throughput_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
