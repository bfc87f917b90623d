{
  "top": "scheduler",
  "files": [
    "build/eco2/src/rtl/synchronizer.sv",
    "build/eco2/src/rtl/clock_gate.sv",
    "build/eco2/src/rtl/sram_64x64.sv",
    "build/eco2/src/rtl/round_robin_arbiter.sv",
    "build/eco2/src/rtl/secded_encoder.sv",
    "build/eco2/src/rtl/secded_decoder.sv",
    "build/eco2/src/rtl/update_queue.sv",
    "build/eco2/src/rtl/slot_timer.sv",
    "build/eco2/src/rtl/request_ingress.sv",
    "build/eco2/src/rtl/counter_bank.sv",
    "build/eco2/src/rtl/request_matrix.sv",
    "build/eco2/src/rtl/matcher.sv",
    "build/eco2/src/rtl/egress_credit.sv",
    "build/eco2/src/rtl/grant_egress.sv",
    "build/eco2/src/rtl/cell_bus_stage.sv",
    "build/eco2/src/rtl/apb_bridge.sv",
    "build/eco2/src/rtl/control_registers.sv",
    "build/eco2/src/rtl/scheduler.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "apb_clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "scheduler_tb",
    "files": [
      "build/eco2/src/model/scheduler_model.sv",
      "build/eco2/src/tb/scheduler_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=random",
      "+test=random +seed=2",
      "+test=burst",
      "+test=last_flag",
      "+test=ecc +then=queue_window",
      "+test=parity",
      "+test=apb",
      "+test=resets",
      "+test=reset_transfer",
      "+test=random_start +verilator+rand+reset+2 +verilator+seed+5"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco2/src/model/scheduler_model.sv",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/scheduler_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
