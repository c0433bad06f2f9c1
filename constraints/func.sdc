# MODE
# Functional mode runs with the test pins low.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# BIST SELECT
set bist_select [get_pins -of_objects [get_cells u_mbist.active*] -filter "direction == output"]
# The BIST controller's select register is held off, so the functional logic is timed without the
# reset and enables that only a BIST run drives. The flop has an inverting output, which then reads 1.
set_case_analysis [expr {[string match *QN [get_full_name $bist_select]] ? 1 : 0}] $bist_select

source [file join [file dirname [info script]] common.sdc]
