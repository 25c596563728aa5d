{
  "top": "sirente_bpu",
  "files": [
    "rtl/bpu_sync.v",
    "rtl/bpu_clock_gate.v",
    "rtl/bpu_sram_256x64.v",
    "rtl/bpu_sram_256x32.v",
    "rtl/bpu_regfile_32x46.v",
    "rtl/bpu_ubtb.v",
    "rtl/bpu_history.v",
    "rtl/bpu_ras.v",
    "rtl/bpu_btb.v",
    "rtl/bpu_tage.v",
    "rtl/bpu_sc.v",
    "rtl/bpu_ittage.v",
    "rtl/bpu_ftq.v",
    "rtl/bpu_update.v",
    "rtl/bpu_predict_pipe.v",
    "rtl/bpu_reg_port.v",
    "rtl/bpu_control.v",
    "rtl/sirente_bpu.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.176, "target_ns": 1.176},
    {"port": "reg_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "reg_rst_n", "active": "low", "sync": true}],
  "bench": {
    "top": "sirente_bpu_tb",
    "files": ["model/bpu_model_pkg.sv", "tb/sirente_bpu_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 5,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=override_latency",
      "+test=commit_flood,update_whole",
      "+test=buffer_full_redirect,commit_offered",
      "+test=correction_race,slot_crossing",
      "+test=stall_capture,corrector_history",
      "+test=init_traffic,corrector_way3",
      "+test=ftq_full_redirect,redirect_keep",
      "+test=reg_reset,reg_access",
      "+test=rst_traffic,new_entry",
      "+test=accuracy",
      "+test=mixed_traffic"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/bpu_model_pkg.sv",
  "macros": ["fakeram_256x64", "fakeram7_256x32", "fakeregfile_32x46"],
  "platform": "asap7",
  "flow": {"config": "flow/config.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_throughput_pct", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
