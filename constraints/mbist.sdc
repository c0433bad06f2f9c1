# MODE
# Memory BIST runs at speed with the test pins low. The BIST select register stays free, so its
# fan-out into the functional reset, the clock gates and the macro collars is timed at 1.2 GHz.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] common.sdc]
