# TEST-PIN SETTLING
# Read alone by the test-pin settling check (scripts/test_pin_settle.tcl), not by any sign-off
# mode. No clock is defined, so every path from scan_en and test_mode is reported by its arrival
# time alone. The check holds one of the two pins by case analysis while it follows the other.

# DERATES
# The late derates of the other modes.
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# TESTER DRIVERS
# The driver that every mode assumes at each input.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {scan_en test_mode}]
