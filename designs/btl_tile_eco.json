{
  "top": "btl_tile",
  "files": [
    "build/eco/rtl/btl_pkg.sv",
    "build/eco/rtl/btl_clock_gate.sv",
    "build/eco/rtl/btl_find_first.sv",
    "build/eco/rtl/btl_sram_64x256.sv",
    "build/eco/rtl/btl_rf_64x64.sv",
    "build/eco/rtl/btl_compare_array.sv",
    "build/eco/rtl/btl_bank.sv",
    "build/eco/rtl/btl_picker.sv",
    "build/eco/rtl/btl_context_store.sv",
    "build/eco/rtl/btl_retire.sv",
    "build/eco/rtl/btl_lane.sv",
    "build/eco/rtl/btl_sync.sv",
    "build/eco/rtl/btl_reset_sync.sv",
    "build/eco/rtl/btl_round_robin.sv",
    "build/eco/rtl/btl_rf_128x64.sv",
    "build/eco/rtl/btl_intake.sv",
    "build/eco/rtl/btl_result.sv",
    "build/eco/rtl/btl_step_xbar.sv",
    "build/eco/rtl/btl_reply_xbar.sv",
    "build/eco/rtl/btl_tracker.sv",
    "build/eco/rtl/btl_csr.sv",
    "build/eco/rtl/btl_cfg_port.sv",
    "build/eco/rtl/btl_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "cfg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "btl_tile_tb",
    "files": [
      "build/eco/tb/btl_axi_memory.sv",
      "build/eco/tb/btl_cfg_host.sv",
      "build/eco/tb/btl_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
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
  "spec": "doc/interface.rst",
  "model": "model/btl_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeregfile_64x64",
    "fakeregfile_128x64",
    "btl_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/btl_tile.sdc"
    ]
  },
  "goal": {
    "figure": "bench_batch_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
