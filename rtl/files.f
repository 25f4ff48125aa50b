rtl/ecs_sync.sv
rtl/ecs_reset_sync.sv
rtl/ecs_clock_gate.sv
rtl/ecs_sram_bank.sv
rtl/ecs_sram_grid.sv
rtl/ecs_chan_in.sv
rtl/ecs_lane.sv
rtl/ecs_reduce.sv
rtl/ecs_ctx_delay.sv
rtl/ecs_merge_queue.sv
rtl/ecs_trim_calc.sv
rtl/ecs_bank.sv
rtl/ecs_grid.sv
rtl/ecs_init.sv
rtl/ecs_chan_regs.sv
rtl/ecs_vec_pipe.sv
rtl/ecs_ahb_slave.sv
rtl/ecs_bridge.sv
rtl/ecs_reg_master.sv
rtl/hawkweed_ecs.sv
