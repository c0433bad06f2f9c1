# MODE
# Capture: every root passes tck. With scan_en low both stagger muxes take tck ahead of the
# delay lines, so G0, G1, G2 and the hclk root, which runs from G0's root, all see undelayed tck.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The tester holds trst_n high from the start of the pattern to its end, so the TAP is never
# cleared during capture and its clear pins carry no recovery or removal check.
set_case_analysis 1 [get_ports trst_n]

# CLOCKS
# One clock for every root, so paths between the hclk root, the core roots, the macros and the
# TAP are timed for setup and hold like any path inside one clock.
create_clock -name tck -period 5000 [get_ports tck]

set_clock_uncertainty -setup 100 [get_clocks tck]
set_clock_uncertainty -hold 8 [get_clocks tck]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they carry twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeregfile_128x64}]

# TESTER DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# JTAG
set outside [at_mean_arrival tck]
set_input_delay {*}$outside -max 2000 [get_ports {tms tdi}]
set_input_delay {*}$outside -min 0 [get_ports {tms tdi}]
set_output_delay {*}$outside -max 2000 [get_ports {tdo tdo_en}]
set_output_delay {*}$outside -min 0 [get_ports {tdo tdo_en}]

# SCAN
# scan_in reaches the chain-head latches, and scan_out is read in the next tester cycle from the
# values that the capture pulse left in the chain tails.
set_input_delay {*}$outside -max 2000 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# FUNCTIONAL PINS
# The tester sets the functional inputs after the last shift edge and holds them through the
# capture pulse, within the test-pin budget. It does not strobe the functional outputs, so their
# paths are bounded to one tck period and have no hold check.
set functional_inputs [get_ports {evt_valid evt_data[*] upd_ready hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set functional_outputs [get_ports {evt_ready upd_valid upd_data[*] hrdata[*] hreadyout hresp}]
set_input_delay {*}$outside -max 2000 $functional_inputs
set_input_delay {*}$outside -min 0 $functional_inputs
set_max_delay 5000 -ignore_clock_latency -to $functional_outputs
set_false_path -hold -to $functional_outputs
