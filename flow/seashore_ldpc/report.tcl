# Run once a corner, with only that corner loaded (CORNERS=slow or fast), and
# with SDC_TEST_PINS=free. The constraints are read from their source, since
# the flow's own copy names the slow library in its driving cells.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set corner $::env(CORNERS)
set report $::env(REPORT_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set handle [open $report w]

proc setup_figures {handle view} {
  array set worst {}
  foreach path [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] {
    set clock [get_name [get_property $path endpoint_clock]]
    if {![info exists worst($clock)]} {
      set worst($clock) [get_property $path slack]
    }
  }
  foreach clock [lsort [array names worst]] {
    puts $handle [format "figure %s setup_wns_%s_ns %.3f" $view $clock $worst($clock)]
  }
  array set negative {}
  foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set clock [get_name [get_property $path endpoint_clock]]
    if {![info exists negative($clock)]} {
      set negative($clock) 0.0
    }
    set negative($clock) [expr {$negative($clock) + [get_property $path slack]}]
  }
  foreach clock [lsort [array names negative]] {
    puts $handle [format "figure %s setup_tns_%s_ns %.3f" $view $clock $negative($clock)]
  }
}

# CELLS
set cells 0
set ties 0
set registers 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master isFiller]} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  switch -glob [$master getName] {
    sg13g2_tie* { incr ties }
    sg13g2_df* - sg13g2_sdf* - sg13g2_dl* { incr registers }
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set die [$block getDieArea]

puts $handle "figure corner $corner"
puts $handle [format "figure die_um %.2f x %.2f" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
puts $handle [format "figure cells %d" $cells]
puts $handle [format "figure cells_without_ties %d" [expr {$cells - $ties}]]
puts $handle [format "figure registers %d" $registers]
puts $handle [format "figure cell_area_um2 %.0f" $cell_area]
puts $handle [format "figure utilization_pct %.1f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# SETUP
# The constraints are read with test_mode and scan_en free, as hold repair
# will see them, and then with both held at 0, as in functional use.
setup_figures $handle free
set_case_analysis 0 [get_ports {test_mode scan_en}]
setup_figures $handle func

# HOLD
# Hold into the staging SRAMs is worst at the slow corner, so it is read at
# both corners on every input of the macros.
set sram_inputs [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -filter "direction == input"]
set worst [lindex [find_timing_paths -path_delay min -to $sram_inputs -group_path_count 1 -sort_by_slack] 0]
puts $handle [format "hold sram_inputs_ns %.3f at %s" [get_property $worst slack] [get_full_name [get_property $worst endpoint]]]
foreach {group pattern} {din A_DIN* addr A_ADDR* bist A_BIST_*} {
  set pins [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -filter "name =~ $pattern"]
  set paths [find_timing_paths -path_delay min -to $pins -group_path_count [llength $pins] -endpoint_path_count 1 -slack_max 0]
  set worst_slack 0.0
  foreach path $paths {
    set worst_slack [expr {min($worst_slack, [get_property $path slack])}]
  }
  puts $handle [format "hold sram_%s_ns %.3f, %d of %d pins below 0" $group $worst_slack [llength $paths] [llength $pins]]
}
set worst [lindex [find_timing_paths -path_delay min -group_path_count 1 -sort_by_slack] 0]
puts $handle [format "hold all_ns %.3f at %s" [get_property $worst slack] [get_full_name [get_property $worst endpoint]]]
close $handle

# PATHS
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} >> $report
report_checks -path_delay min -to $sram_inputs -group_path_count 5 -format end >> $report
report_checks -path_delay min -to $sram_inputs -fields {slew cap fanout} >> $report
