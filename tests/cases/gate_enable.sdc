# Clock gate enable cases
create_clock -name core_clk -period 709 [get_ports clk]
set_input_delay -clock core_clk 355 [get_ports {go d scan_en}]
set_output_delay -clock core_clk 355 [get_ports q]
