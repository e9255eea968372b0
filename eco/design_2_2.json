{
  "top": "marimba_stc",
  "files": [
    "build/holds/src/rtl/stc_pkg.sv",
    "build/holds/src/rtl/stc_sync.sv",
    "build/holds/src/rtl/stc_reset_sync.sv",
    "build/holds/src/rtl/stc_clock_gate.sv",
    "build/holds/src/rtl/stc_sram.sv",
    "build/holds/src/rtl/stc_bank_queue.sv",
    "build/holds/src/rtl/stc_bank_pipe.sv",
    "build/holds/src/rtl/stc_bank.sv",
    "build/holds/src/rtl/stc_ingress.sv",
    "build/holds/src/rtl/stc_spill.sv",
    "build/holds/src/rtl/stc_response.sv",
    "build/holds/src/rtl/stc_rc_order.sv",
    "build/holds/src/rtl/stc_errlog.sv",
    "build/holds/src/rtl/stc_regs.sv",
    "build/holds/src/rtl/marimba_stc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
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
    "top": "marimba_stc_tb",
    "files": [
      "build/holds/src/model/stc_model.sv",
      "build/holds/src/tb/marimba_stc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=hazards +seed=2",
      "+test=spill_stall +seed=3",
      "+test=backpressure +seed=4",
      "+test=read_meet +seed=5 +then=held_clears",
      "+test=sparse +seed=6",
      "+test=sweep_regs +seed=7",
      "+test=parity +seed=8",
      "+test=core_reset +seed=9",
      "+test=reg_reset +seed=10 +then=reg_reset_ack",
      "+test=both_resets +seed=11",
      "+test=random +seed=12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/holds/src/model/stc_model.sv",
  "macros": [
    "fakeram7_2048x39"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/marimba_stc_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_updates_per_cycle",
    "claimed": 2.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
