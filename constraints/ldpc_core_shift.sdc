set period 50.0
set port_budget 20.0

# TCK
# In scan shift the top's clock mux selects tck, which enters on the core_clk port.
create_clock -name tck -period $period [get_ports core_clk]
set_clock_uncertainty -setup 1.5 [get_clocks tck]
set_clock_uncertainty -hold 0.05 [get_clocks tck]

# OCV DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# TEST PINS
# Test mode forces the clock gates open for the whole shift.
set_case_analysis 1 [get_ports test_mode]

# RESET
# The top holds the core reset released while test_mode is asserted, so chains can shift.
set_case_analysis 1 [get_ports core_rst_n]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports core_clk]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.010 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival tck]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max $port_budget $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max $port_budget [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]
