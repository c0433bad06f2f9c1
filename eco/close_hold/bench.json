{
  "top": "eft_tb",
  "files": ["tb/eft_tb.sv"],
  "plusargs": [
    "+test=hold",
    "+test=hold_reset",
    "+test=hold_hreset",
    "+test=first_access +then=resets",
    "+test=workload +case_dir=build/eco-close_hold/src/tests/cases",
    "+test=stream +case_dir=build/eco-close_hold/src/tests/cases",
    "+test=hazard_random +case_dir=build/eco-close_hold/src/tests/cases",
    "+test=stall +case_dir=build/eco-close_hold/src/tests/cases",
    "+test=retire +case_dir=build/eco-close_hold/src/tests/cases",
    "+test=slots +case_dir=build/eco-close_hold/src/tests/cases",
    "+test=ahb +case_dir=build/eco-close_hold/src/tests/cases",
    "+test=mbist_fault +mbist_fault=u_solver.g_record[2].u_record.u_macro +mbist_stuck=1 +mbist_fail_bit=12 +case_dir=build/eco-close_hold/src/tests/cases"
  ]
}
