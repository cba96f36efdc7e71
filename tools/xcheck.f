// Sources of the unknown-value check
+incdir+rtl
rtl/ina_sync.v
rtl/ina_reset_sync.v
rtl/ina_clock_gate.v
rtl/ina_cfg_send.v
rtl/ina_cmd_send.v
rtl/ina_stat_receive.v
rtl/ina_regs.v
rtl/ina_cfg_receive.v
rtl/ina_cmd_receive.v
rtl/ina_stat_send.v
rtl/ina_occupancy.v
rtl/ina_run_control.v
rtl/ina_gate_branch.v
rtl/ina_spine.v
rtl/ina_sat_add.v
rtl/ina_sram_128x64.v
rtl/ina_fold_pair.v
rtl/ina_lane.v
rtl/ina_engine.v
model/fakeregfile_128x64.v
tests/xcheck_tb.sv
