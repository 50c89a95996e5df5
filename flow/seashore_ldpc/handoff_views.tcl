# DESIGN
# One corner a session (CORNERS holds one name), so that the model takes
# that corner's clock-to-output and not the slowest one loaded. The
# constraints carry no driving cell, which would be counted into every arc.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(HANDOFF_FLOW_DIR)/handoff_ports.tcl
read_db $::env(HANDOFF_ODB)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)
report_parasitic_annotation

# TIMING MODEL
set corner $::env(CORNERS)
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(HANDOFF_TOP)_$corner $::env(HANDOFF_LIB)
write_port_timing $::env(HANDOFF_PORTS)

# ABSTRACT
# Every layer in use is blocked over the whole die; the keep-out is cut out
# of the obstructions afterwards.
if {[info exists ::env(HANDOFF_LEF)] && $::env(HANDOFF_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
}
puts "HANDOFF VIEWS DONE $corner"
