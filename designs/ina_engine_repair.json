{
  "top": "ina_engine",
  "files": [
    "build/repair/repair/rtl/ina_sync.v",
    "build/repair/repair/rtl/ina_reset_sync.v",
    "build/repair/repair/rtl/ina_clock_gate.v",
    "build/repair/repair/rtl/ina_cfg_send.v",
    "build/repair/repair/rtl/ina_cmd_send.v",
    "build/repair/repair/rtl/ina_stat_receive.v",
    "build/repair/repair/rtl/ina_regs.v",
    "build/repair/repair/rtl/ina_cfg_receive.v",
    "build/repair/repair/rtl/ina_cmd_receive.v",
    "build/repair/repair/rtl/ina_stat_send.v",
    "build/repair/repair/rtl/ina_occupancy.v",
    "build/repair/repair/rtl/ina_run_control.v",
    "build/repair/repair/rtl/ina_gate_branch.v",
    "build/repair/repair/rtl/ina_spine.v",
    "build/repair/repair/rtl/ina_sat_add.v",
    "build/repair/repair/rtl/ina_sram_128x64.v",
    "build/repair/repair/rtl/ina_fold_pair.v",
    "build/repair/repair/rtl/ina_lane.v",
    "build/repair/repair/rtl/ina_engine.v"
  ],
  "inc": [
    "build/repair/repair/rtl"
  ],
  "clocks": [
    {
      "port": "pipe_clk",
      "period_ns": 0.64,
      "target_ns": 0.64
    },
    {
      "port": "fabric_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "pipe_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ina_engine_tb",
    "files": [
      "build/repair/repair/model/ina_ref.sv",
      "build/repair/repair/tb/ina_scoreboard.sv",
      "build/repair/repair/tb/ina_stimulus.sv",
      "build/repair/repair/tb/ina_engine_tb.sv"
    ],
    "inc": [
      "build/repair/repair/rtl"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=forward",
      "+test=rules",
      "+test=saturate",
      "+test=regs",
      "+test=meet",
      "+test=reset_pipe",
      "+test=reset_fabric",
      "+test=enable",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=model"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/repair/repair/model/ina_ref.sv",
  "macros": [
    "fakeregfile_128x64",
    "ina_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/eco1.mk",
    "sdc": [
      "constraints/ina_engine.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_gbps",
    "claimed": 6400
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
