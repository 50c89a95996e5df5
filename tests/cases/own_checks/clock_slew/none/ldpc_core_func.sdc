create_clock -name core_clk -period 11.36 [get_ports core_clk]
