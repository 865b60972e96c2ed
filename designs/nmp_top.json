{
  "top": "nmp_top",
  "files": [
    "rtl/common/nmp_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/fp32_add.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/rf_1r1w_128x64.sv",
    "rtl/common/rf_1r1w_64x64.sv",
    "rtl/common/sram_sp_256x64.sv",
    "rtl/rank/bag_tracker.sv",
    "rtl/rank/bf16_mul.sv",
    "rtl/rank/dfi_cmd.sv",
    "rtl/rank/drain.sv",
    "rtl/rank/index_queue.sv",
    "rtl/rank/lane.sv",
    "rtl/rank/lane_feed.sv",
    "rtl/rank/nmp_rank.sv",
    "rtl/rank/psum.sv",
    "rtl/rank/read_return.sv",
    "rtl/rank/sched.sv",
    "rtl/rank/sched_bank_table.sv",
    "rtl/rank/sched_pick.sv",
    "rtl/rank/sched_ready.sv",
    "rtl/rank/sched_refresh.sv",
    "rtl/rank/sched_timers.sv",
    "rtl/rank/sched_window.sv",
    "rtl/top/axi_regs.sv",
    "rtl/top/config_shadow.sv",
    "rtl/top/dispatch.sv",
    "rtl/top/hop_register.sv",
    "rtl/top/idx_ingress.sv",
    "rtl/top/idx_stage.sv",
    "rtl/top/nmp_top.sv",
    "rtl/top/reduce.sv",
    "rtl/top/res_egress.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.952,
      "target_ns": 0.952
    },
    {
      "port": "s_axi_aclk",
      "period_ns": 1.904,
      "target_ns": 1.904
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "s_axi_aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb_nmp",
    "files": [
      "model/nmp_model_pkg.sv",
      "tb/nmp_bench_pkg.sv",
      "tb/nmp_axi_master.sv",
      "tb/nmp_dram_rank.sv",
      "tb/nmp_host_driver.sv",
      "tb/nmp_phy_model.sv",
      "tb/nmp_result_monitor.sv",
      "tb/nmp_scoreboard.sv",
      "tb/tb_nmp.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stream256",
      "+test=drain",
      "+test=small_bags",
      "+test=registers",
      "+test=refresh,refresh_trl",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=reset_sweep +verilator+rand+reset+2 +verilator+seed+5",
      "+test=events",
      "+test=mixed",
      "+test=mixed +seed=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/nmp_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_64x64",
    "fakeregfile_128x64",
    "nmp_rank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/nmp_top/config.mk",
    "sdc": [
      "constraints/nmp_top/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
