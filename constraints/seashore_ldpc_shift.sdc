# CLOCKS
create_clock -name tck -period 50.0 [get_ports tck]

set_clock_uncertainty -setup 1.5 [get_clocks tck]
set_clock_uncertainty -hold 0.05 [get_clocks tck]

# ON-CHIP VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# MODE
# Scan shift: test_mode puts tck on the core_clk and link_clk trees through
# the clock muxes, holds the reset synchronizers released and opens the clock
# gates, so every flop shifts on tck. The tester keeps the functional clock
# pins low meanwhile.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports {core_clk link_clk}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {core_clk link_clk tck}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {core_rst_n link_rst_n trst_n}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {in_valid in_last in_data[*] out_ready}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {tms tdi test_mode scan_en scan_in[*]}]

set_load 0.010 [get_ports {in_ready tdo scan_out[*]}]
set_load 0.030 [get_ports {out_valid out_last out_abort out_data[*]}]

source /opt/signoff/sdc.tcl

# PORTS
# The tester drives and strobes every port against tck, resets included.
set tck_outside [at_mean_arrival tck]
set test_inputs [get_ports {core_rst_n link_rst_n trst_n in_valid in_last in_data[*] out_ready tms tdi scan_en scan_in[*]}]
set test_outputs [get_ports {in_ready out_valid out_last out_abort out_data[*] scan_out[*]}]

set_input_delay {*}$tck_outside -min 0.0 $test_inputs
set_input_delay {*}$tck_outside -max 20.0 $test_inputs
set_output_delay {*}$tck_outside -min 0.0 $test_outputs
set_output_delay {*}$tck_outside -max 20.0 $test_outputs

# tdo leaves on the falling edge of tck and the next device takes it on the
# rising one, so the budget counts from the rising edge.
set_output_delay {*}$tck_outside -min 0.0 [get_ports tdo]
set_output_delay {*}$tck_outside -max 20.0 [get_ports tdo]
