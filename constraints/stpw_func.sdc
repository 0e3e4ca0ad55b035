# stpw functional mode

# Clocks
create_clock -name core_clk -period 709 [get_ports core_clk]
create_clock -name ring_clk -period 4000 [get_ports ring_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Mode
# Keep the reset synchronizers in circuit. scan_en stays free, so the flow also repairs hold on the shift paths.
set_case_analysis 0 [get_ports test_mode]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Add 10% on the macros, which have typical views only.
set macro_masters [get_lib_cells {*/fakeram7_64x256 */fakeram7_128x64 */fakeregfile_32x46 */fakeregfile_64x64}]
set_timing_derate -cell_delay -early 0.90 $macro_masters
set_timing_derate -cell_delay -late 1.10 $macro_masters

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# Host interface
set host_inputs [get_ports -filter "direction == input" host_*]
set host_outputs [get_ports -filter "direction == output" host_*]
set_input_delay {*}$core_outside -max 285 $host_inputs
set_input_delay {*}$core_outside -min 0 $host_inputs
set_output_delay {*}$core_outside -max 285 $host_outputs
set_output_delay {*}$core_outside -min 0 $host_outputs

# Network interface
set net_inputs [get_ports -filter "direction == input" net_*]
set net_outputs [get_ports -filter "direction == output" net_*]
set_input_delay {*}$core_outside -max 355 $net_inputs
set_input_delay {*}$core_outside -min 0 $net_inputs
set_output_delay {*}$core_outside -max 355 $net_outputs
set_output_delay {*}$core_outside -min 0 $net_outputs

# Scan ports
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core_outside -max 141.8 $scan_inputs
set_input_delay {*}$core_outside -min 0 $scan_inputs
set_output_delay {*}$core_outside -max 141.8 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]

# Register ring
set ring_inputs [get_ports {ring_in_data[*] ring_in_frame}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_frame}]
set_input_delay {*}$ring_outside -max 1800 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 1800 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# Resets
# core_rst_n and ring_rst_n assert asynchronously and reach only the clear pins of their reset synchronizers,
# which release on their own clock. Bound the wire to those pins and drop the hold check, which has no meaning
# for an asynchronous assertion.
set_max_delay 709 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay 4000 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

