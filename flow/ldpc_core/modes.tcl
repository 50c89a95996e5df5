# TIMING MODES
# Hold is repaired on the routed core in the two modes that sign-off times
# with different constraints: func, with test_mode and scan_en held low, and
# shift, in which tck enters on the core_clk port. The bist mode holds the
# test pins as func does and has its paths. The first set_mode renames the
# stage's own mode and drops the constraints that it loaded.
set ::clock_tree_built 1
set_mode func
set ::env(SDC_TEST_PINS) held
read_sdc $::env(CORE_FUNC_SDC)
set_propagated_clock [all_clocks]

set_mode shift
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
read_sdc -mode shift $::env(CORE_SHIFT_SDC)
set_propagated_clock [all_clocks]

set_mode func
