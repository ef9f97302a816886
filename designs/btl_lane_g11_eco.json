{
  "top": "btl_lane",
  "files": [
    "build/g11/eco/rtl/btl_pkg.sv",
    "build/g11/eco/rtl/btl_clock_gate.sv",
    "build/g11/eco/rtl/btl_find_first.sv",
    "build/g11/eco/rtl/btl_sram_64x256.sv",
    "build/g11/eco/rtl/btl_rf_64x64.sv",
    "build/g11/eco/rtl/btl_compare_array.sv",
    "build/g11/eco/rtl/btl_bank.sv",
    "build/g11/eco/rtl/btl_picker.sv",
    "build/g11/eco/rtl/btl_context_store.sv",
    "build/g11/eco/rtl/btl_retire.sv",
    "build/g11/eco/rtl/btl_lane.sv"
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
      "build/g11/eco/rtl/btl_sync.sv",
      "build/g11/eco/rtl/btl_reset_sync.sv",
      "build/g11/eco/rtl/btl_round_robin.sv",
      "build/g11/eco/rtl/btl_rf_128x64.sv",
      "build/g11/eco/rtl/btl_intake.sv",
      "build/g11/eco/rtl/btl_result.sv",
      "build/g11/eco/rtl/btl_step_xbar.sv",
      "build/g11/eco/rtl/btl_reply_xbar.sv",
      "build/g11/eco/rtl/btl_tracker.sv",
      "build/g11/eco/rtl/btl_csr.sv",
      "build/g11/eco/rtl/btl_cfg_port.sv",
      "build/g11/eco/tb/btl_lane_monitor.sv",
      "build/g11/eco/tb/btl_tile_shell.sv",
      "build/g11/eco/tb/btl_axi_memory.sv",
      "build/g11/eco/tb/btl_cfg_host.sv",
      "build/g11/eco/tb/btl_tile_tb.sv"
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
      "+test=workload +eco",
      "+test=step +eco",
      "+test=range +eco",
      "+test=miss +eco",
      "+test=backpressure +eco",
      "+test=reset_clk +eco",
      "+test=reset_cfg +eco",
      "+test=config +eco",
      "+test=errors +eco",
      "+test=interleave +eco",
      "+test=hotleaf +eco",
      "+test=random +seed=1 +eco"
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
