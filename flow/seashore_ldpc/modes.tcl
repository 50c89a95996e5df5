# TIMING MODES
# From the clock tree on, repair times two modes at the slow and the fast
# corner: func, the functional constraints with test_mode and scan_en held,
# and shift, the scan shift constraints, in which test_mode puts tck on every
# tree and the ports are timed against tck. This holds test_mode at each
# value in turn, as sign-off does, in place of the single view with both pins
# free that the stages before the tree read. The first set_mode renames the
# stage's own mode and drops the constraints that it loaded.
set ::clock_tree_built 1
set_mode func
set ::env(SDC_TEST_PINS) held
read_sdc $::env(TOP_FUNC_SDC)
set_propagated_clock [all_clocks]

set_mode shift
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
read_sdc -mode shift $::env(TOP_SHIFT_SDC)
set_propagated_clock [all_clocks]

set_mode func
estimate_parasitics -placement
