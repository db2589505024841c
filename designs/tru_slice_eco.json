{
  "top": "tru_slice",
  "files": [
    "build/eco/tree/rtl/tru_pkg.sv",
    "build/eco/tree/rtl/tru_descriptor_store.sv",
    "build/eco/tree/rtl/tru_fallback_issue.sv",
    "build/eco/tree/rtl/tru_feedback.sv",
    "build/eco/tree/rtl/tru_lod_decision.sv",
    "build/eco/tree/rtl/tru_register_write.sv",
    "build/eco/tree/rtl/tru_return_fifo.sv",
    "build/eco/tree/rtl/tru_return_pipe.sv",
    "build/eco/tree/rtl/tru_slice.sv",
    "build/eco/tree/rtl/tru_slot_tracker.sv",
    "build/eco/tree/rtl/tru_sram_128x64.sv",
    "build/eco/tree/rtl/tru_sram_64x256.sv",
    "build/eco/tree/rtl/tru_staging.sv",
    "build/eco/tree/rtl/tru_tile_index.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "tru_tb",
    "files": [
      "build/eco/tree/rtl/tru.sv",
      "build/eco/tree/rtl/tru_clock_gate.sv",
      "build/eco/tree/rtl/tru_credit_return.sv",
      "build/eco/tree/rtl/tru_feedback_writer.sv",
      "build/eco/tree/rtl/tru_register_interface.sv",
      "build/eco/tree/rtl/tru_register_port.sv",
      "build/eco/tree/rtl/tru_reissue_arbiter.sv",
      "build/eco/tree/rtl/tru_reissue_input.sv",
      "build/eco/tree/rtl/tru_reset_sync.sv",
      "build/eco/tree/rtl/tru_return_router.sv",
      "build/eco/tree/rtl/tru_sram_256x64.sv",
      "build/eco/tree/rtl/tru_sync.sv",
      "build/eco/tree/tb/tru_tb_pkg.sv",
      "build/eco/tree/tb/tru_subcore_agent.sv",
      "build/eco/tree/tb/tru_tex_pipe.sv",
      "build/eco/tree/tb/tru_l1_agent.sv",
      "build/eco/tree/tb/tru_cfg_master.sv",
      "build/eco/tree/tb/tru_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/tree/tests/cases"
    ],
    "instance": "dut.u_slice0",
    "seconds": 12,
    "plusargs": [
      "+test=workload +cases=build/eco/tree/tests/cases",
      "+test=random +seed=1 +cases=build/eco/tree/tests/cases",
      "+test=random +seed=2 +cases=build/eco/tree/tests/cases",
      "+test=directed +cases=build/eco/tree/tests/cases",
      "+test=feedback +cases=build/eco/tree/tests/cases",
      "+test=park +cases=build/eco/tree/tests/cases",
      "+test=reset +cases=build/eco/tree/tests/cases",
      "+test=registers +cases=build/eco/tree/tests/cases",
      "+test=drops +cases=build/eco/tree/tests/cases",
      "+test=reset_pulses +cases=build/eco/tree/tests/cases",
      "+test=beyond +cases=build/eco/tree/tests/cases"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/tree/model/tru_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": null,
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
