# CLOCKS
create_clock -name core_clk -period 833 [get_ports core_clk]
create_clock -name hclk -period 3333 [get_ports hclk]
create_clock -name tck -period 5000 [get_ports tck]

set_clock_uncertainty -setup 25 [get_clocks {core_clk hclk}]
set_clock_uncertainty -setup 100 [get_clocks tck]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they carry twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeregfile_128x64}]

# BOARD DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# EVENT INPUT
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 330 [get_ports {evt_valid evt_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {evt_valid evt_data[*]}]
set_output_delay {*}$outside -max 330 [get_ports evt_ready]
set_output_delay {*}$outside -min 0 [get_ports evt_ready]

# TRACK UPDATES
set_input_delay {*}$outside -max 420 [get_ports upd_ready]
set_input_delay {*}$outside -min 0 [get_ports upd_ready]
set_output_delay {*}$outside -max 420 [get_ports {upd_valid upd_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {upd_valid upd_data[*]}]

# AHB-LITE SLAVE
# hresetn is the synchronous reset of the hclk domain and is timed like the other AHB inputs.
set outside [at_mean_arrival hclk]
set ahb_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set ahb_outputs [get_ports {hrdata[*] hreadyout hresp}]
set_input_delay {*}$outside -max 1800 $ahb_inputs
set_input_delay {*}$outside -min 0 $ahb_inputs
set_output_delay {*}$outside -max 1800 $ahb_outputs
set_output_delay {*}$outside -min 0 $ahb_outputs

# JTAG
set outside [at_mean_arrival tck]
set_input_delay {*}$outside -max 2000 [get_ports {tms tdi}]
set_input_delay {*}$outside -min 0 [get_ports {tms tdi}]
set_output_delay {*}$outside -max 2000 [get_ports {tdo tdo_en}]
set_output_delay {*}$outside -min 0 [get_ports {tdo tdo_en}]

# SCAN PORTS
# scan_in reaches only the chain-head latches, which run on tck, so it carries the test-pin
# budget against tck. In these modes the chain tails are core flops on core_clk and nothing
# samples scan_out, so it is timed against core_clk with the update port's budget.
set_input_delay {*}$outside -max 2000 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set outside [at_mean_arrival core_clk]
set_output_delay {*}$outside -max 420 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# ASYNCHRONOUS RESETS
# core_rst_n is asserted at any time and enters through a two-flop synchronizer on core_clk.
# Its path to the first stage is bounded to one core period, and has no hold check.
set_max_delay 833 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# trst_n clears the TAP asynchronously. Its release is bounded to the tck period less the
# 2 ns test pin budget, and has no removal check because the TAP is idle while it rises.
set_max_delay 3000 -ignore_clock_latency -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]

# CLOCK CROSSINGS
# core_clk and hclk cross only through synchronizers and the handshakes behind them. Each
# direction is bounded to one core period so a multi-bit word settles before it is sampled.
set_max_delay 833 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
set_max_delay 833 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]

# hresetn also enters a synchronizer on core_clk. Its path starts 1.8 ns into the hclk cycle,
# so its bound is that budget plus one core period.
set_max_delay 2633 -ignore_clock_latency -from [get_ports hresetn] -to [get_clocks core_clk]

# The TAP's BIST request is synchronized into core_clk, and the BIST status it reads back is
# held still after done. Both directions are bounded to one core period.
set_max_delay 833 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks core_clk]
set_max_delay 833 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tck]
