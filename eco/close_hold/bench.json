{
  "top": "close_hold_tb",
  "files": ["tb/close_hold_tb.sv"],
  "plusargs": ["+test=hold", "+test=hold_reset"]
}
