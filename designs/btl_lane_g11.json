{
  "top": "btl_lane",
  "files": [
    "rtl/btl_pkg.sv",
    "rtl/btl_clock_gate.sv",
    "rtl/btl_find_first.sv",
    "rtl/btl_sram_64x256.sv",
    "rtl/btl_rf_64x64.sv",
    "rtl/btl_compare_array.sv",
    "rtl/btl_bank.sv",
    "rtl/btl_picker.sv",
    "rtl/btl_context_store.sv",
    "rtl/btl_retire.sv",
    "rtl/btl_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "lane_reset",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "btl_tile_tb",
    "files": [
      "rtl/btl_sync.sv",
      "rtl/btl_reset_sync.sv",
      "rtl/btl_round_robin.sv",
      "rtl/btl_rf_128x64.sv",
      "rtl/g11/btl_intake.sv",
      "rtl/g11/btl_result.sv",
      "rtl/btl_step_xbar.sv",
      "rtl/btl_reply_xbar.sv",
      "rtl/g11/btl_tracker.sv",
      "rtl/g11/btl_csr.sv",
      "rtl/btl_cfg_port.sv",
      "tb/btl_lane_monitor.sv",
      "tb/btl_tile_shell.sv",
      "tb/btl_axi_memory.sv",
      "tb/btl_cfg_host.sv",
      "tb/btl_tile_tb.sv"
    ],
    "inc": [],
    "defines": [
      "LANE_MONITORS"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload",
      "+test=step",
      "+test=range",
      "+test=miss",
      "+test=backpressure",
      "+test=reset_clk",
      "+test=reset_cfg",
      "+test=config",
      "+test=errors",
      "+test=interleave",
      "+test=hotleaf",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/lane.rst",
  "model": "model/btl_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/btl_lane_g11.sdc"
    ]
  },
  "goal": {
    "figure": "bench_step_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
