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
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$core_outside -max 141.8 $scan_inputs
set_input_delay {*}$core_outside -min 0 $scan_inputs
set_output_delay {*}$core_outside -max 141.8 $scan_outputs
set_output_delay {*}$core_outside -min 0 $scan_outputs

# The scan ports, timed on core_clk, also reach the ring-domain flops and their chain.
# Scan inputs into ring_clk flops, bounded to one core period like the other crossings
set_max_delay 709 -ignore_clock_latency -from $scan_inputs -to [get_clocks ring_clk]
# Scan inputs into ring_clk flops, no hold check between asynchronous clocks
set_false_path -hold -from $scan_inputs -to [get_clocks ring_clk]
# Ring chain to its scan output, bounded to one core period like the other crossings
set_max_delay 709 -ignore_clock_latency -from [get_clocks ring_clk] -to $scan_outputs
# Ring chain to its scan output, no hold check between asynchronous clocks
set_false_path -hold -from [get_clocks ring_clk] -to $scan_outputs

# Register ring
set ring_inputs [get_ports {ring_in_data[*] ring_in_frame}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_frame}]
set_input_delay {*}$ring_outside -max 1800 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 1800 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# Resets
# core_rst_n and ring_rst_n assert asynchronously and reach only the clear pins of their reset synchronizers,
# which release on their own clock.
# Core reset port to its synchronizer, bounded to one core period
set_max_delay 709 -ignore_clock_latency -from [get_ports core_rst_n]
# Core reset port, no hold check on an asynchronous assertion
set_false_path -hold -from [get_ports core_rst_n]
# Ring reset port to its synchronizer, bounded to one ring period
set_max_delay 4000 -ignore_clock_latency -from [get_ports ring_rst_n]
# Ring reset port, no hold check on an asynchronous assertion
set_false_path -hold -from [get_ports ring_rst_n]

# Ring handshake
# These paths cross between the asynchronous ring_clk and core_clk inside the ring station. Each is bounded to
# one core period, so that a held payload settles a period before a synchronized flag lets it be
# sampled, and has its hold check removed, since the clock relationship cannot define one.
set request_from [get_cells *.request_q*]
set request_to [get_cells *.u_request_sync.stage1_q*]
# Request flag into the first stage of its core_clk synchronizer
set_max_delay 709 -ignore_clock_latency -from $request_from -to $request_to
# Request flag, no hold check between asynchronous clocks
set_false_path -hold -from $request_from -to $request_to

set acknowledge_from [get_cells *.acknowledge_q*]
set acknowledge_to [get_cells *.u_acknowledge_sync.stage1_q*]
# Acknowledgment flag into the first stage of its ring_clk synchronizer
set_max_delay 709 -ignore_clock_latency -from $acknowledge_from -to $acknowledge_to
# Acknowledgment flag, no hold check between asynchronous clocks
set_false_path -hold -from $acknowledge_from -to $acknowledge_to

set armed_from [get_cells *.armed_q*]
set armed_to [get_cells *.u_armed_sync.stage1_q*]
# Armed flag into the first stage of its ring_clk synchronizer
set_max_delay 709 -ignore_clock_latency -from $armed_from -to $armed_to
# Armed flag, no hold check between asynchronous clocks
set_false_path -hold -from $armed_from -to $armed_to

set payload_from [get_cells {*.hold_write_q* *.hold_addr_q* *.hold_data_q*}]
set payload_to [get_cells {*.cfg_write_q* *.cfg_addr_q* *.cfg_wdata_q*}]
# Held ring payload, captured on core_clk only after the request has passed its synchronizer
set_max_delay 709 -ignore_clock_latency -from $payload_from -to $payload_to
# Held ring payload, no hold check between asynchronous clocks
set_false_path -hold -from $payload_from -to $payload_to

set answer_from [get_cells *.read_data_q*]
set answer_to [get_cells *.answer_data_q*]
# Held read data, captured on ring_clk only after the acknowledgment has passed its synchronizer
set_max_delay 709 -ignore_clock_latency -from $answer_from -to $answer_to
# Held read data, no hold check between asynchronous clocks
set_false_path -hold -from $answer_from -to $answer_to
