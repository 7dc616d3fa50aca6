{
  "top": "hosta_tra",
  "files": [
    "rtl/tra_sram_256x64.v",
    "rtl/tra_sram_256x32.v",
    "rtl/tra_clock_gate.v",
    "rtl/tra_sync.v",
    "rtl/tra_reset_sync.v",
    "rtl/tra_upd_pipe.v",
    "rtl/tra_flow_table.v",
    "rtl/tra_coal_file.v",
    "rtl/tra_sum_banks.v",
    "rtl/tra_div24.v",
    "rtl/tra_mul8x24.v",
    "rtl/tra_param_banks.v",
    "rtl/tra_sweep.v",
    "rtl/tra_alw_out.v",
    "rtl/tra_apb_bridge.v",
    "rtl/tra_apb_regs.v",
    "rtl/tra_ctrl.v",
    "rtl/hosta_tra.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.111, "target_ns": 1.111},
    {"port": "pclk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "prst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "hosta_tra_tb",
    "files": ["tb/hosta_tra_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=updates",
      "+test=coalesce",
      "+test=sweep",
      "+test=snapshot,merge_tail",
      "+test=apb",
      "+test=abort",
      "+test=backpressure",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_both",
      "+test=replay +case=tests/cases/model_replay.hex"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/hosta_tra_model.py",
  "macros": ["fakeram_256x64", "fakeram7_256x32"],
  "platform": "asap7",
  "flow": {"config": "flow/hosta_tra.mk", "sdc": ["constraints/hosta_tra.func.sdc"]},
  "goal": {"figure": "bench_realloc_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
