# Hook of detailed routing at both levels (POST_DETAIL_ROUTE_TCL, set by
# core.mk and top.mk): hold repair on the routed layout, timed on extracted
# wires.
#
# The flow repairs hold after the clock tree and after global routing, on
# estimated wires. The extracted clock can arrive later against the
# launching registers than those estimates say: at the top, on the worst
# path, into a staging frame record behind a clock gate, hold read +0.126 ns
# at global route and +0.022 ns at sign-off (runs/top-hold-1.rst), so the
# 0.1 ns margin was gone. Here laypnr's repair_routed_timing extracts the
# routed layout with the kit's extraction rules and the technology LEF's cut
# resistances, repairs hold to the same 0.1 ns margin in the func and shift
# modes, which HOLD_MODES_TCL sets up, at both corners, routes the changes
# and extracts again.

source $::env(HOLD_MODES_TCL)

# The technology LEF's resistance of each cut layer, in ohms, for extraction.
set lef [open $::env(TECH_LEF)]
set cut_layer ""
while {[gets $lef line] >= 0} {
  set words [split [string trim [string map {";" " "} $line]]]
  set words [lsearch -all -inline -not $words {}]
  switch -- [lindex $words 0] {
    LAYER { set layer_name [lindex $words 1]; set cut_layer "" }
    TYPE { if {[lindex $words 1] eq "CUT"} { set cut_layer $layer_name } }
    RESISTANCE {
      if {$cut_layer ne "" && [string is double -strict [lindex $words 1]]} {
        [[ord::get_db_tech] findLayer $cut_layer] setResistance [lindex $words 1]
        puts "hold_eco: $cut_layer [lindex $words 1] ohms a cut"
      }
    }
  }
}
close $lef

set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $rules
foreach mode {func shift} {
  set_mode $mode
  puts [format "hold_eco: before repair, %s hold %.4f ns, setup %.4f ns" $mode \
    [expr {[sta::worst_slack_cmd min] * 1e9}] [expr {[sta::worst_slack_cmd max] * 1e9}]]
}
set_mode func

# The flow's HOLD_SLACK_MARGIN, which this step no longer sees.
repair_routed_timing -hold_margin 0.1 -extract_args [list -ext_model_file $rules] \
  -route_args $::all_args

foreach mode {func shift} {
  set_mode $mode
  puts [format "hold_eco: after repair, %s hold %.4f ns, setup %.4f ns" $mode \
    [expr {[sta::worst_slack_cmd min] * 1e9}] [expr {[sta::worst_slack_cmd max] * 1e9}]]
}
set_mode func
