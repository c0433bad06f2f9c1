{
  "top": "eft_tb",
  "files": ["tb/eft_tb.sv"],
  "plusargs": [
    "+test=hold",
    "+test=hold_reset",
    "+test=hold_hreset",
    "+test=first_access",
    "+test=workload +case_dir=build/eco-close_hold/src/tests/cases",
    "+test=stream +case_dir=build/eco-close_hold/src/tests/cases"
  ]
}
