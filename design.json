{
  "top": "kinneret_eft",
  "files": [
    "rtl/eft_pkg.sv",
    "rtl/eft_sync.sv",
    "rtl/eft_clk_gate.sv",
    "rtl/eft_clk_mux.sv",
    "rtl/eft_clk_delay.sv",
    "rtl/eft_sram_sp64x256.sv",
    "rtl/eft_sram_tp128x64.sv",
    "rtl/eft_divider.sv",
    "rtl/eft_hazard.sv",
    "rtl/eft_lane.sv",
    "rtl/eft_evbuf.sv",
    "rtl/eft_match.sv",
    "rtl/eft_solver.sv",
    "rtl/eft_trackmgr.sv",
    "rtl/eft_updout.sv",
    "rtl/eft_ahb.sv",
    "rtl/eft_mbist.sv",
    "rtl/eft_tap.sv",
    "rtl/kinneret_eft.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.833, "target_ns": 0.833},
    {"port": "hclk", "period_ns": 3.333, "target_ns": 3.333},
    {"port": "tck", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "hresetn", "active": "low", "sync": true},
    {"port": "trst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "eft_tb",
    "files": ["tb/eft_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=hold +then=hold_hreset,rebase_follower,busy_reset",
      "+test=hold_reset +then=mbist",
      "+test=first_access +then=resets +shift_taken=537",
      "+test=workload",
      "+test=stream +then=rate",
      "+test=hazard_random",
      "+test=stall +then=retire",
      "+test=slots +then=follow",
      "+test=resets +then=ahb",
      "+test=mbist_fault +mbist_fault=u_solver.g_record[2].u_record.u_macro +mbist_stuck=1 +mbist_fail_bit=12",
      "+test=mbist_fault +mbist_fault=g_lane[1].u_lane.g_bank[1].u_bank.u_macro +mbist_fail_bit=5 +then=mbist_capture",
      "+test=mbist_fault +mbist_fault=u_solver.g_record[2].u_record.u_macro +mbist_fail_bit=12 +then=mbist_capture"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/eft_model.py",
  "macros": ["fakeram7_64x256", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_lane_updates_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
