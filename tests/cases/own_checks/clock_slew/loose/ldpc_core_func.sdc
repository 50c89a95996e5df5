create_clock -name core_clk -period 11.36 [get_ports core_clk]
set_driving_cell -lib_cell sg13g2_buf_1 -pin X [get_ports core_clk]
set_max_transition 5.0 -clock_path [get_clocks core_clk]
