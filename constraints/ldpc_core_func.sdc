# core_clk period: constraints/core_clk_period.tcl
source [file join [file dirname [file normalize [info script]]] core_clk_period.tcl]
set period $core_clk_period
set port_budget [expr {0.5 * $period}]

# CORE_CLK
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 0.341 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# OCV DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# TEST PINS
# The layout flow sets SDC_TEST_PINS=free to leave both pins timed, so that
# repair sees the shift paths too.
if {![info exists ::env(SDC_TEST_PINS)] || $::env(SDC_TEST_PINS) ne "free"} {
  # Scan and test mode are off in functional operation.
  set_case_analysis 0 [get_ports {test_mode scan_en}]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports core_clk]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.010 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max $port_budget $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max $port_budget [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]
