# DESIGN
# The mode's constraints are read on the routed block at the slow corner,
# where its port budgets are signed off, so that every budget that counts
# from the registers' mean clock arrival names its reference register.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HANDOFF_ODB)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_MODE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)
report_worst_slack -max -digits 4
report_worst_slack -min -digits 4

# STANDALONE CONSTRAINTS
write_sdc -digits 4 $::env(HANDOFF_OUT_SDC)
puts "HANDOFF SDC DONE"
