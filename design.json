{
  "top": "tru",
  "files": [
    "rtl/tru_pkg.sv",
    "rtl/tru.sv",
    "rtl/tru_clock_gate.sv",
    "rtl/tru_credit_return.sv",
    "rtl/tru_descriptor_store.sv",
    "rtl/tru_fallback_issue.sv",
    "rtl/tru_feedback.sv",
    "rtl/tru_feedback_writer.sv",
    "rtl/tru_lod_decision.sv",
    "rtl/tru_register_interface.sv",
    "rtl/tru_register_port.sv",
    "rtl/tru_register_write.sv",
    "rtl/tru_reissue_arbiter.sv",
    "rtl/tru_reissue_input.sv",
    "rtl/tru_reset_copy.sv",
    "rtl/tru_reset_sync.sv",
    "rtl/tru_return_fifo.sv",
    "rtl/tru_return_pipe.sv",
    "rtl/tru_return_router.sv",
    "rtl/tru_slice.sv",
    "rtl/tru_slot_tracker.sv",
    "rtl/tru_sram_128x64.sv",
    "rtl/tru_sram_256x64.sv",
    "rtl/tru_sram_64x256.sv",
    "rtl/tru_staging.sv",
    "rtl/tru_sync.sv",
    "rtl/tru_tile_index.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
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
    "top": "tru_tb",
    "files": [
      "tb/tru_tb_pkg.sv",
      "tb/tru_subcore_agent.sv",
      "tb/tru_tex_pipe.sv",
      "tb/tru_l1_agent.sv",
      "tb/tru_cfg_master.sv",
      "tb/tru_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 12,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=directed",
      "+test=feedback",
      "+test=park",
      "+test=reset",
      "+test=registers",
      "+test=drops",
      "+test=reset_pulses"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/tru_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_128x64",
    "fakeram_256x64",
    "tru_slice"
  ],
  "platform": "asap7",
  "flow": null,
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
