# DESIGN
# One corner a session (CORNERS holds one name), because with several loaded
# every view gets the slow corner's clock-to-output. The constraints carry no
# driving cell, which would otherwise be counted into every arc of the model.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ABSTRACT_SOURCE).odb
set ::clock_tree_built 1
read_sdc $::env(ABSTRACT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

# REGISTER LATENCY
# The top hangs each core's clock pin so that the core's registers are
# clocked with its own, which needs their mean latency from the clock pin.
# It is taken on the placement estimate, which came within 30 ps of
# sign-off's 1.899 ns, where the flow's parasitics gave 0.2 ns less.
if {$::env(CORNERS) eq "slow"} {
  estimate_parasitics -placement
  set handle [open $::env(ABSTRACT_DIR)/ldpc_core_clock.tcl w]
  puts $handle [format "set ldpc_core_register_latency %.4f" [mean_clock_arrival core_clk]]
  close $handle
}
read_spef $::env(RESULTS_DIR)/$::env(ABSTRACT_SOURCE).spef

# VIEWS
set corner $::env(CORNERS)
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ldpc_core_$corner $::env(ABSTRACT_DIR)/ldpc_core_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/ldpc_core.lef

