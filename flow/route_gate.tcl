# DETAILED ROUTE GATE
# Global routing has already stopped on overflow. Detailed routing is also held back while
# setup at global route misses by more than 5% of the core period, or hold by more than 10 ps.
set period [get_property [get_clocks core_clk] period]
set setup_slack [worst_slack -max]
set hold_slack [worst_slack -min]
puts [format "Route gate: setup %.1f, hold %.1f, core period %.0f" $setup_slack $hold_slack $period]
if {$setup_slack < -0.05 * $period || $hold_slack < -10} {
  report_checks -path_delay max -group_path_count 20 -format end
  report_checks -path_delay min -group_path_count 20 -format end
  error "timing at global route is too far from closure for detailed routing"
}
