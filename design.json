{
  "top": "scheduler",
  "files": [
    "rtl/synchronizer.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_64x64.sv",
    "rtl/round_robin_arbiter.sv",
    "rtl/secded_encoder.sv",
    "rtl/secded_decoder.sv",
    "rtl/update_queue.sv",
    "rtl/slot_timer.sv",
    "rtl/request_ingress.sv",
    "rtl/counter_bank.sv",
    "rtl/request_matrix.sv",
    "rtl/matcher.sv",
    "rtl/egress_credit.sv",
    "rtl/grant_egress.sv",
    "rtl/cell_bus_stage.sv",
    "rtl/apb_bridge.sv",
    "rtl/control_registers.sv",
    "rtl/scheduler.sv"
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
      "model/scheduler_model.sv",
      "tb/scheduler_tb.sv"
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
      "+test=ecc",
      "+test=parity",
      "+test=apb",
      "+test=resets",
      "+test=reset_transfer",
      "+test=random_start +verilator+rand+reset+2 +verilator+seed+5"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/scheduler_model.sv",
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
