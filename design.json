{
  "top": "kromeriz_pnc",
  "files": [
    "rtl/pnc_clock_gate.sv",
    "rtl/pnc_sync.sv",
    "rtl/pnc_reset_sync.sv",
    "rtl/pnc_fabric_reset.sv",
    "rtl/pnc_sram_2048x39.sv",
    "rtl/pnc_sram_256x64.sv",
    "rtl/pnc_ingress.sv",
    "rtl/pnc_slot_ctrl.sv",
    "rtl/pnc_est_load.sv",
    "rtl/pnc_csa_tree.sv",
    "rtl/pnc_gram.sv",
    "rtl/pnc_solver.sv",
    "rtl/pnc_sweep_ctrl.sv",
    "rtl/pnc_sweep_lane.sv",
    "rtl/pnc_output.sv",
    "rtl/pnc_ahb_regs.sv",
    "rtl/pnc_config_cdc.sv",
    "rtl/pnc_status_cdc.sv",
    "rtl/kromeriz_pnc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "kromeriz_pnc_tb",
    "files": [
      "tb/kromeriz_pnc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=1",
      "+test=core_reset",
      "+test=fabric_reset,reset_commit",
      "+test=registers,realign_no_first",
      "+test=estimates",
      "+test=identity,realign_cut_short",
      "+test=saturation,realign_extra_first",
      "+test=saturated_read,lost_symbols,flush_half",
      "+test=late_ready,slot_release",
      "+test=realign,realign_split",
      "+test=stress +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pnc_model.py",
  "macros": [
    "fakeram7_2048x39",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/kromeriz_pnc.sdc"
    ]
  },
  "goal": {
    "figure": "sweep_lane_cycles",
    "claimed": 6336
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
