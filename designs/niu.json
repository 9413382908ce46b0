{
  "top": "niu",
  "files": [
    "rtl/niu_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/sram_2p_128x64.sv",
    "rtl/sram_2p_64x64.sv",
    "rtl/part_class_queue.sv",
    "rtl/part_class_stage.sv",
    "rtl/part_clocking.sv",
    "rtl/part_config.sv",
    "rtl/part_injector.sv",
    "rtl/part_link_rx.sv",
    "rtl/part_packetizer.sv",
    "rtl/part_promotion.sv",
    "rtl/part_stage_channel.sv",
    "rtl/niu_part.sv",
    "rtl/apb_regs.sv",
    "rtl/cfg_bridge.sv",
    "rtl/credit_tracker.sv",
    "rtl/inj_arbiter.sv",
    "rtl/jtag_tap.sv",
    "rtl/ledger.sv",
    "rtl/ledger_bank.sv",
    "rtl/mbist_ctrl.sv",
    "rtl/port_mux.sv",
    "rtl/reset_sync.sv",
    "rtl/niu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.952,
      "target_ns": 0.952
    },
    {
      "port": "pclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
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
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "niu_tb",
    "files": [
      "tb/niu_ref_pkg.sv",
      "tb/scoreboard_pkg.sv",
      "tb/core_driver.sv",
      "tb/router_model.sv",
      "tb/mesh_model.sv",
      "tb/apb_driver.sv",
      "tb/jtag_driver.sv",
      "tb/niu_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=hot_tile",
      "+test=one_core",
      "+test=idle",
      "+test=latency",
      "+test=reset",
      "+test=promotion",
      "+test=saturation",
      "+test=fence",
      "+test=credit",
      "+test=mbist",
      "+test=mbist_fault +sram_stuck_bit=5"
    ]
  },
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "niu_part"
  ],
  "flow": {
    "config": "flow/niu.toml",
    "sdc": [
      "constraints/niu_func.sdc"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/niu_ref_pkg.sv",
  "platform": "asap7",
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
