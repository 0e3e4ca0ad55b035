# Clock of the skewed tree
create_clock -name core_clk -period 709 [get_ports core_clk]
