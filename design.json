{
  "top": "constance_qb",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/constance_qb.sv",
    "rtl/qb_bank.sv",
    "rtl/qb_bank_due.sv",
    "rtl/qb_bank_input_queue.sv",
    "rtl/qb_bank_merge.sv",
    "rtl/qb_bank_owed.sv",
    "rtl/qb_bank_scan.sv",
    "rtl/qb_bank_scheduler.sv",
    "rtl/qb_bank_update_queue.sv",
    "rtl/qb_bank_wheel.sv",
    "rtl/qb_crossbar.sv",
    "rtl/qb_event_counter.sv",
    "rtl/qb_port_queue.sv",
    "rtl/qb_query_east.sv",
    "rtl/qb_regs.sv",
    "rtl/qb_round_robin.sv",
    "rtl/qb_tick.sv",
    "rtl/qb_tob_east.sv",
    "rtl/reset_sync.sv",
    "rtl/row_ram.sv",
    "rtl/wheel_ram.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.853333,
      "target_ns": 0.853333
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "constance_qb_tb",
    "files": [
      "tb/qb_tb_pkg.sv",
      "tb/qb_scoreboard.sv",
      "tb/constance_qb_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=reset",
      "+test=rewrite",
      "+test=tob_stall",
      "+test=query_flood",
      "+test=urgency",
      "+test=tick_sweep",
      "+test=parity",
      "+test=backlog",
      "+test=idle_ticks",
      "+test=cases"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/qb_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/constance_qb_func.sdc"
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