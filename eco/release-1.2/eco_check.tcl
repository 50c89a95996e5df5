# Times a routed database as the ECO does, on a fresh extraction: worst setup
# and hold over func and shift at slow and fast, and the clock arrival at
# every register, for the comparison of the ECO layout with its start.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_CHECK_ODB) $::env(ECO_CHECK_SDC)
source $::env(HOLD_MODES_TCL)

# EXTRACTION
# The kit's rules and the technology LEF's cut resistances, as for the repair.
set lef [open $::env(TECH_LEF)]
set cut_layer ""
while {[gets $lef line] >= 0} {
  set words [lsearch -all -inline -not [split [string trim [string map {";" " "} $line]]] {}]
  switch -- [lindex $words 0] {
    LAYER { set layer_name [lindex $words 1]; set cut_layer "" }
    TYPE { if {[lindex $words 1] eq "CUT"} { set cut_layer $layer_name } }
    RESISTANCE {
      if {$cut_layer ne "" && [string is double -strict [lindex $words 1]]} {
        [[ord::get_db_tech] findLayer $cut_layer] setResistance [lindex $words 1]
      }
    }
  }
}
close $lef
extract_parasitics -for_timing -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# SLACK
set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
puts [format "eco_check: hold %.4f ns, setup %.4f ns" $hold $setup]

# CLOCK ARRIVALS
set out [open $::env(ECO_CHECK_ARRIVALS) w]
foreach mode {func shift} {
  set_mode $mode
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {[string is double -strict $early] && [string is double -strict $late]} {
      puts $out "$mode [get_full_name $pin] $early $late"
    }
  }
}
close $out
puts "eco_check: done"
