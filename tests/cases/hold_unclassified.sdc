# Clock and output port of the hold case
create_clock -name core_clk -period 709 [get_ports core_clk]
set_output_delay -clock core_clk -max 100 [get_ports data_out]
set_output_delay -clock core_clk -min 0 [get_ports data_out]
