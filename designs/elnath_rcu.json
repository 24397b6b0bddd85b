{
  "top": "elnath_rcu",
  "files": [
    "rtl/rcu_pkg.sv",
    "rtl/rcu_sram_2p.sv",
    "rtl/rcu_bank.sv",
    "rtl/rcu_bist.sv",
    "rtl/rcu_chan_regs.sv",
    "rtl/rcu_dispatch.sv",
    "rtl/rcu_history.sv",
    "rtl/rcu_sweep.sv",
    "rtl/rcu_channel.sv",
    "rtl/rcu_sync.sv",
    "rtl/rcu_reset_sync.sv",
    "rtl/rcu_clock_gate.sv",
    "rtl/rcu_clock_mux.sv",
    "rtl/rcu_clkrst.sv",
    "rtl/rcu_emitter.sv",
    "rtl/rcu_sequencer.sv",
    "rtl/rcu_regport.sv",
    "rtl/rcu_metal_rev.sv",
    "rtl/rcu_regs.sv",
    "rtl/rcu_sram_1p.sv",
    "rtl/rcu_merger.sv",
    "rtl/elnath_rcu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.27,
      "target_ns": 7.27
    },
    {
      "port": "reg_clk",
      "period_ns": 50,
      "target_ns": 50
    },
    {
      "port": "scan_clk",
      "period_ns": 40,
      "target_ns": 40
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb_elnath_rcu",
    "files": [
      "tb/rcu_tb_pkg.sv",
      "tb/rcu_model.sv",
      "tb/rcu_sram_models.sv",
      "tb/tb_elnath_rcu.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=idle,stopped_counters",
      "+test=one_channel",
      "+test=bist",
      "+test=resets,ack_race +seed=1",
      "+test=resets +seed=2",
      "+test=resets +seed=3",
      "+test=resets +seed=4 +verilator+rand+reset+2",
      "+test=bins,history_wait",
      "+test=frames",
      "+test=saturate",
      "+test=scan_clock"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/rcu_model.sv",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "rcu_channel"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/elnath_rcu.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
