# DESIGN
# Typical corner, as sign-off takes for power. Without the workload's activity
# every input toggles in a fifth of the cycles, and the clock tree is not built yet.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(REPORT_STAGE).odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set_power_activity -input -activity 0.2

# STATIC DROP
# Fed along the TopMetal1 straps, which are the core's supply pins.
report_power
foreach net {VDD VSS} {
  analyze_power_grid -net $net -source_type STRAPS \
    -voltage_file $::env(REPORTS_DIR)/$::env(REPORT_STAGE)_ir_$net.csv
}
