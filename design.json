{
  "top": "wbh",
  "files": [
    "rtl/wbh_sync.sv",
    "rtl/wbh_reset_sync.sv",
    "rtl/wbh_clock_gate.sv",
    "rtl/wbh_bank.sv",
    "rtl/wbh_sram_64x256.sv",
    "rtl/wbh_sram_128x64.sv",
    "rtl/wbh_secded_enc.sv",
    "rtl/wbh_secded_dec.sv",
    "rtl/wbh_update_in.sv",
    "rtl/wbh_scan_lane.sv",
    "rtl/wbh_scan_sched.sv",
    "rtl/wbh_candidate.sv",
    "rtl/wbh_probe_arb.sv",
    "rtl/wbh_race_tracker.sv",
    "rtl/wbh_harvest_buf.sv",
    "rtl/wbh_core_regs.sv",
    "rtl/wbh_cdc_regbus.sv",
    "rtl/wbh_ahb_regs.sv",
    "rtl/wbh.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.8333, "target_ns": 0.8333},
    {"port": "fab_clk", "period_ns": 2.5, "target_ns": 2.5}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "fab_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "wbh_tb",
    "files": ["model/wbh_model_pkg.sv", "tb/wbh_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=races",
      "+test=credits",
      "+test=rows",
      "+test=updates",
      "+test=ecc +state_fault_slot=3 +state_fault_bit=5",
      "+test=core_reset",
      "+test=fab_reset",
      "+test=both_resets",
      "+test=ahb",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/wbh_model_pkg.sv",
  "macros": ["fakeram_256x64", "fakeram7_64x256", "fakeram7_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/wbh_func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
