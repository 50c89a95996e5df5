# Repair of the functional ECO on its routed layout, sourced by
# eco/offset_eco.tcl with every start cell dont_touch. laypnr's
# repair_routed_timing extracts with the kit's extraction rules and the
# technology LEF's cut resistances, repairs setup and hold (hold to the
# routed repair's 0.1 ns margin) in func and shift at both corners, routes
# its changes and extracts again. Unlike the 1.3 flow's hook, it also repairs
# setup: the ECO's copied cones come from synthesis without the flow's
# placement repair.

# The ECO script has set the modes up already; a second pass defines the
# top's modes again and spoils its clocks (a hold of -1.8 ns at a scan input
# that a fresh session times at +0.105 ns).
if {![info exists ::eco_modes_loaded]} {
  source $::env(HOLD_MODES_TCL)
}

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

set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $rules
foreach mode {func shift} {
  set_mode $mode
  puts [format "eco_repair: before, %s hold %.4f ns, setup %.4f ns" $mode \
    [expr {[sta::worst_slack_cmd min] * 1e9}] [expr {[sta::worst_slack_cmd max] * 1e9}]]
}
set_mode func

repair_routed_timing -setup_margin 0.05 -hold_margin 0.1 -more_rounds \
  -extract_args [list -ext_model_file $rules] -route_args $::all_args

foreach mode {func shift} {
  set_mode $mode
  puts [format "eco_repair: after, %s hold %.4f ns, setup %.4f ns" $mode \
    [expr {[sta::worst_slack_cmd min] * 1e9}] [expr {[sta::worst_slack_cmd max] * 1e9}]]
}
set_mode func
