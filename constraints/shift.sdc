# MODE
# Scan shift: every root passes tck, and G1 and G0 take it through their stagger delays.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# CLOCKS
create_clock -name tck -period 5000 [get_ports tck]

# Each shift group is named at the output of its root mux. The hclk root takes G0's branch, so
# its flops are in shift_clk0.
create_generated_clock -name shift_clk0 -source [get_ports tck] -divide_by 1 [get_pins u_root_g0.u_mux/Y]
# G1 follows G2 by one stagger delay.
create_generated_clock -name shift_clk1 -source [get_ports tck] -divide_by 1 [get_pins u_root_g1.u_mux/Y]
# G2 fires first, straight from tck.
create_generated_clock -name shift_clk2 -source [get_ports tck] -divide_by 1 [get_pins u_root_g2.u_mux/Y]

set_clock_uncertainty -setup 100 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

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
# Chain heads and tails are timed against tck at the pins, not against the delayed group clocks.
# A lock-up latch on undelayed tck at each chain head keeps hold into a late group.
set_input_delay {*}$outside -max 2000 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# SCAN FLOP DATA PINS
# With scan_en high a scan flop stores SI and never samples D, so paths that end on D are not shift
# paths. The library conditions the D checks on SE low, but the timer falls back to the cell's
# unconditioned check, so the check is disabled here. scripts/scan_data_pin.py proves from each
# cell's next state that D is ignored while SE is high.
set_disable_timing -from CLK -to D [get_lib_cells -of_objects [get_cells -filter "ref_name =~ SDFHx*"]]

# FUNCTIONAL PINS
# The tester holds the functional inputs still and does not strobe the functional outputs while
# it shifts. The inputs get the test-pin budget against tck, although they reach only D pins,
# which shift does not time. The output paths are bounded to one tck period and have no hold check.
set functional_inputs [get_ports {hresetn evt_valid evt_data[*] upd_ready hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set functional_outputs [get_ports {evt_ready upd_valid upd_data[*] hrdata[*] hreadyout hresp}]
set_input_delay {*}$outside -max 2000 $functional_inputs
set_input_delay {*}$outside -min 0 $functional_inputs
set_max_delay 5000 -ignore_clock_latency -to $functional_outputs
set_false_path -hold -to $functional_outputs

# trst_n clears the TAP asynchronously. Its release is bounded to the tck period less the
# 2 ns test pin budget, and has no removal check because the TAP is idle while it rises.
set_max_delay 3000 -ignore_clock_latency -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]
