# CLOCKS
# core_clk period: constraints/core_clk_period.tcl
source [file join [file dirname [file normalize [info script]]] core_clk_period.tcl]
create_clock -name core_clk -period $core_clk_period [get_ports core_clk]
create_clock -name link_clk -period 16.0 [get_ports link_clk]
create_clock -name tck -period 50.0 [get_ports tck]

set_clock_uncertainty -setup 0.341 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]
set_clock_uncertainty -setup 0.48 [get_clocks link_clk]
set_clock_uncertainty -hold 0.05 [get_clocks link_clk]
set_clock_uncertainty -setup 1.5 [get_clocks tck]
set_clock_uncertainty -hold 0.05 [get_clocks tck]

# ON-CHIP VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# MODE
# Functional use: the clock muxes pass core_clk and link_clk, and the scan
# chains stay idle. The layout flow sets SDC_TEST_PINS=free to leave both pins
# timed, so that repair sees the shift paths too.
if {![info exists ::env(SDC_TEST_PINS)] || $::env(SDC_TEST_PINS) ne "free"} {
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {core_clk link_clk tck}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {core_rst_n link_rst_n trst_n}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {in_valid in_last in_data[*] out_ready}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {tms tdi test_mode scan_en scan_in[*]}]

set_load 0.010 [get_ports {in_ready tdo scan_out[*]}]
set_load 0.030 [get_ports {out_valid out_last out_abort out_data[*]}]

source /opt/signoff/sdc.tcl

# WEST STREAM
set link_outside [at_mean_arrival link_clk]
set_input_delay {*}$link_outside -min 0.0 [get_ports {in_valid in_last in_data[*]}]
set_input_delay {*}$link_outside -max 6.0 [get_ports {in_valid in_last in_data[*]}]
set_output_delay {*}$link_outside -min 0.0 [get_ports in_ready]
set_output_delay {*}$link_outside -max 6.0 [get_ports in_ready]

# NORTH STREAM
set_input_delay {*}$link_outside -min 0.0 [get_ports out_ready]
set_input_delay {*}$link_outside -max 8.0 [get_ports out_ready]
set_output_delay {*}$link_outside -min 0.0 [get_ports {out_valid out_last out_abort out_data[*]}]
set_output_delay {*}$link_outside -max 8.0 [get_ports {out_valid out_last out_abort out_data[*]}]

# TEST ACCESS
# tdo leaves on the falling edge of tck and the next device takes it on the
# rising one, so the budget counts from the rising edge.
set tck_outside [at_mean_arrival tck]
set_input_delay {*}$tck_outside -min 0.0 [get_ports {tms tdi test_mode scan_en scan_in[*]}]
set_input_delay {*}$tck_outside -max 20.0 [get_ports {tms tdi test_mode scan_en scan_in[*]}]
set_output_delay {*}$tck_outside -min 0.0 [get_ports {tdo scan_out[*]}]
set_output_delay {*}$tck_outside -max 20.0 [get_ports {tdo scan_out[*]}]

# RESETS
# Each reset is asserted asynchronously, so the ports belong to no clock.
# core_rst_n and link_rst_n are released through a synchronizer in each
# domain. trst_n is released straight into the TAP, which is safe because TMS
# is held at 1 while it rises, and through the tck synchronizer into the scan
# chain ends. The bound keeps these wires short, and hold does not apply.
set_max_delay -ignore_clock_latency -from [get_ports {core_rst_n link_rst_n trst_n}] 10.0
set_false_path -hold -from [get_ports {core_rst_n link_rst_n trst_n}]

# CLOCK CROSSINGS
# The three clocks are asynchronous. Every path between them ends in a
# synchronizer, a Gray-coded FIFO pointer or a FIFO word that such a pointer
# qualifies, so it is bounded by the faster clock's period and has no hold
# check.
set_max_delay -ignore_clock_latency -from [get_clocks link_clk] -to [get_clocks core_clk] $core_clk_period
set_false_path -hold -from [get_clocks link_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks link_clk] $core_clk_period
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks link_clk]
set_max_delay -ignore_clock_latency -from [get_clocks tck] -to [get_clocks core_clk] $core_clk_period
set_false_path -hold -from [get_clocks tck] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tck] $core_clk_period
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tck]

# The scan chain of the link_clk domain starts in a flop on the tck branch.
# In functional use that hop is never exercised, and the same bound keeps it
# from pulling placement. The chain ends on core_clk flops, so no path runs
# from link_clk back to tck.
set_max_delay -ignore_clock_latency -from [get_clocks tck] -to [get_clocks link_clk] 16.0
set_false_path -hold -from [get_clocks tck] -to [get_clocks link_clk]

# TEST PINS IN THE LAYOUT FLOW
# With the test pins free, test_mode only switches the clock muxes and the
# reset bypass and never moves while a clock runs, so its paths are left
# untimed. scan_en moves only in shift, where tck clocks every flop, so it is
# timed against tck alone.
if {[info exists ::env(SDC_TEST_PINS)] && $::env(SDC_TEST_PINS) eq "free"} {
  set_false_path -from [get_ports test_mode]
  set_false_path -from [get_ports scan_en] -to [get_clocks {core_clk link_clk}]
}
