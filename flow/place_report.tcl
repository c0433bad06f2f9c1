source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

# PLACED TIMING AT SS
# Wires are estimated from placement. Clocks are still ideal.
estimate_parasitics -placement
set report $::env(REPORTS_DIR)/3_place_timing.rpt
report_tns > $report
report_wns >> $report
report_checks -scenes slow -path_delay max -group_path_count 40 -endpoint_path_count 1 -format end >> $report
report_checks -scenes slow -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 >> $report
report_design_area >> $report
puts "Placed timing report: $report"
