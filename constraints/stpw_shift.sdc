# stpw scan shift mode

# Clocks
create_clock -name core_clk -period 5000 [get_ports core_clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Mode
# Bypass the reset synchronizers, so that the tester drives reset
set_case_analysis 1 [get_ports test_mode]
# Shift every scan chain
set_case_analysis 1 [get_ports scan_en]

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

# Core ports, resets included, since the tester drives core_rst_n through the bypass
set core_inputs [get_ports -filter "direction == input" {host_* net_* test_mode core_rst_n}]
set core_outputs [get_ports -filter "direction == output" {host_* net_*}]
set_input_delay {*}$core_outside -max 1000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 1000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# Ring ports, ring_rst_n included
set ring_inputs [get_ports {ring_in_data[*] ring_in_frame ring_rst_n}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_frame}]
set_input_delay {*}$ring_outside -max 1000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 1000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# Scan ports
set scan_inputs [get_ports {scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$core_outside -max 1000 $scan_inputs
set_input_delay {*}$core_outside -min 0 $scan_inputs
set_output_delay {*}$core_outside -max 1000 $scan_outputs
set_output_delay {*}$core_outside -min 0 $scan_outputs

# The scan ports, timed on core_clk, also carry the ring-domain chain.
# Scan input of the ring chain, bounded to one shift period like the other crossings
set_max_delay 5000 -ignore_clock_latency -from $scan_inputs -to [get_clocks ring_clk]
# Scan input of the ring chain, no hold check between asynchronous clocks
set_false_path -hold -from $scan_inputs -to [get_clocks ring_clk]
# Scan output of the ring chain, bounded to one shift period like the other crossings
set_max_delay 5000 -ignore_clock_latency -from [get_clocks ring_clk] -to $scan_outputs
# Scan output of the ring chain, no hold check between asynchronous clocks
set_false_path -hold -from [get_clocks ring_clk] -to $scan_outputs

# Ring handshake
# These paths cross between the asynchronous ring_clk and core_clk inside the ring station. Each is bounded to
# one shift period, so that a held payload settles a period before a synchronized flag lets it be
# sampled, and has its hold check removed, since the clock relationship cannot define one.
set request_from [get_cells *.request_q*]
set request_to [get_cells *.u_request_sync.stage1_q*]
# Request flag into the first stage of its core_clk synchronizer
set_max_delay 5000 -ignore_clock_latency -from $request_from -to $request_to
# Request flag, no hold check between asynchronous clocks
set_false_path -hold -from $request_from -to $request_to

set acknowledge_from [get_cells *.acknowledge_q*]
set acknowledge_to [get_cells *.u_acknowledge_sync.stage1_q*]
# Acknowledgment flag into the first stage of its ring_clk synchronizer
set_max_delay 5000 -ignore_clock_latency -from $acknowledge_from -to $acknowledge_to
# Acknowledgment flag, no hold check between asynchronous clocks
set_false_path -hold -from $acknowledge_from -to $acknowledge_to

set armed_from [get_cells *.armed_q*]
set armed_to [get_cells *.u_armed_sync.stage1_q*]
# Armed flag into the first stage of its ring_clk synchronizer
set_max_delay 5000 -ignore_clock_latency -from $armed_from -to $armed_to
# Armed flag, no hold check between asynchronous clocks
set_false_path -hold -from $armed_from -to $armed_to

set payload_from [get_cells {*.hold_write_q* *.hold_addr_q* *.hold_data_q*}]
set payload_to [get_cells {*.cfg_write_q* *.cfg_addr_q* *.cfg_wdata_q*}]
# Held ring payload, captured on core_clk only after the request has passed its synchronizer
set_max_delay 5000 -ignore_clock_latency -from $payload_from -to $payload_to
# Held ring payload, no hold check between asynchronous clocks
set_false_path -hold -from $payload_from -to $payload_to

set answer_from [get_cells *.read_data_q*]
set answer_to [get_cells *.answer_data_q*]
# Held read data, captured on ring_clk only after the acknowledgment has passed its synchronizer
set_max_delay 5000 -ignore_clock_latency -from $answer_from -to $answer_to
# Held read data, no hold check between asynchronous clocks
set_false_path -hold -from $answer_from -to $answer_to
