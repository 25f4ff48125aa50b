{
  "top": "hawkweed_ecs",
  "files": [
    "build/grade150lp/rtl/ecs_sync.sv",
    "build/grade150lp/rtl/ecs_reset_sync.sv",
    "build/grade150lp/rtl/ecs_clock_gate.sv",
    "build/grade150lp/rtl/ecs_sram_bank.sv",
    "build/grade150lp/rtl/ecs_sram_grid.sv",
    "build/grade150lp/rtl/ecs_chan_in.sv",
    "build/grade150lp/rtl/ecs_lane.sv",
    "build/grade150lp/rtl/ecs_reduce.sv",
    "build/grade150lp/rtl/ecs_ctx_delay.sv",
    "build/grade150lp/rtl/ecs_merge_queue.sv",
    "build/grade150lp/rtl/ecs_trim_calc.sv",
    "build/grade150lp/rtl/ecs_bank.sv",
    "build/grade150lp/rtl/ecs_grid.sv",
    "build/grade150lp/rtl/ecs_init.sv",
    "build/grade150lp/rtl/ecs_chan_regs.sv",
    "build/grade150lp/rtl/ecs_vec_pipe.sv",
    "build/grade150lp/rtl/ecs_ahb_slave.sv",
    "build/grade150lp/rtl/ecs_bridge.sv",
    "build/grade150lp/rtl/ecs_reg_master.sv",
    "build/grade150lp/rtl/hawkweed_ecs.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 6.667,
      "target_ns": 6.667
    },
    {
      "port": "fab_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb_hawkweed_ecs",
    "files": [
      "tb/tb_ecs_ahb_master.sv",
      "tb/tb_hawkweed_ecs.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=step",
      "+test=grid",
      "+test=queue",
      "+test=bank",
      "+test=sat",
      "+test=random",
      "+test=ahb",
      "+test=reset_core",
      "+test=reset_fab",
      "+test=clear",
      "+test=starve"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/ecs.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "grade150/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_updates_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
