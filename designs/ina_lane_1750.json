{
  "top": "ina_lane",
  "files": [
    "rtl/ina_sat_add.v",
    "rtl/ina_sram_128x64.v",
    "rtl/ina_fold_pair.v",
    "rtl/ina_lane.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "pipe_clk",
      "period_ns": 0.5714,
      "target_ns": 0.5714
    }
  ],
  "reset": null,
  "bench": {
    "top": "ina_engine_tb",
    "files": [
      "rtl/ina_sync.v",
      "rtl/ina_reset_sync.v",
      "rtl/ina_clock_gate.v",
      "rtl/ina_cfg_send.v",
      "rtl/ina_cmd_send.v",
      "rtl/ina_stat_receive.v",
      "rtl/ina_regs.v",
      "rtl/ina_cfg_receive.v",
      "rtl/ina_cmd_receive.v",
      "rtl/ina_stat_send.v",
      "rtl/ina_occupancy.v",
      "rtl/ina_run_control.v",
      "rtl/ina_gate_branch.v",
      "rtl/ina_spine.v",
      "rtl/ina_engine.v",
      "model/ina_ref.sv",
      "tb/ina_scoreboard.sv",
      "tb/ina_stimulus.sv",
      "tb/ina_engine_tb.sv"
    ],
    "inc": [
      "rtl"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload +period_ns=0.5714",
      "+test=forward +period_ns=0.5714",
      "+test=rules +period_ns=0.5714",
      "+test=saturate +period_ns=0.5714",
      "+test=regs +period_ns=0.5714",
      "+test=meet +period_ns=0.5714",
      "+test=reset_pipe +period_ns=0.5714",
      "+test=reset_fabric +period_ns=0.5714",
      "+test=enable +period_ns=0.5714",
      "+test=random +seed=1 +period_ns=0.5714",
      "+test=random +seed=2 +period_ns=0.5714",
      "+test=model +period_ns=0.5714"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/ina_ref.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ina_lane.mk",
    "sdc": [
      "constraints/ina_lane_1750.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
