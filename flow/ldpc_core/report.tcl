# DESIGN
# One mode and one corner a session (CORNERS=slow or CORNERS=fast). The
# constraints are read from their source, because the flow's copy names the
# slow library in its driving cells.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(REPORT_STAGE).odb
set placed [string match 3_* $::env(REPORT_STAGE)]
set routed [string match 6_* $::env(REPORT_STAGE)]
if {!$placed} {
  set ::clock_tree_built 1
}
read_sdc $::env(REPORT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {!$placed} {
  set_propagated_clock [all_clocks]
}

# The final layout is timed on the flow's extraction, earlier stages on
# estimates from the placement.
if {$routed} {
  read_spef $::env(RESULTS_DIR)/$::env(REPORT_STAGE).spef
} else {
  estimate_parasitics -placement
}

set mode $::env(REPORT_MODE)
set corner $::env(CORNERS)
set report $::env(REPORTS_DIR)/$::env(REPORT_STAGE)_timing_${mode}_$corner.rpt
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CELLS
set cells 0
set ties 0
set flops 0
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
    sg13g2_sdf* { incr flops }
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

# SUMMARY
set sram_inputs [get_pins -quiet {*/A_DIN* */A_ADDR* */A_BIST_*} -filter "direction == input"]
set sram_inputs [lsearch -all -inline -not -glob [lmap pin $sram_inputs {get_full_name $pin}] */A_BIST_CLK]
set handle [open $report w]
puts $handle "figure mode $mode"
puts $handle "figure corner $corner"
puts $handle [format "figure setup_wns_ns %.3f" [expr {[sta::worst_slack_cmd max] * 1e9}]]
puts $handle [format "figure setup_tns_ns %.3f" [expr {[sta::total_negative_slack_cmd max] * 1e9}]]
puts $handle [format "figure hold_wns_ns %.3f" [expr {[sta::worst_slack_cmd min] * 1e9}]]
puts $handle [format "figure hold_tns_ns %.3f" [expr {[sta::total_negative_slack_cmd min] * 1e9}]]
puts $handle [format "figure cells %d" $cells]
puts $handle [format "figure cells_without_ties %d" [expr {$cells - $ties}]]
puts $handle [format "figure flops %d" $flops]
puts $handle [format "figure cell_area_um2 %.0f" $cell_area]
puts $handle [format "figure utilization_pct %.1f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# SRAM INPUT HOLD
foreach {group pattern} {din */A_DIN* addr */A_ADDR* bist */A_BIST_*} {
  set worst 1e9
  set failing 0
  foreach pin [lsearch -all -inline -glob $sram_inputs $pattern] {
    set slack [get_property [get_pins $pin] slack_min]
    if {$slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      incr failing
    }
  }
  puts $handle [format "figure sram_hold_%s_ns %.3f (%d pins below 0)" $group $worst $failing]
}

# CLOCK ARRIVALS
if {!$placed} {
  set clock [get_name [lindex [all_clocks] 0]]
  set register_arrival [mean_clock_arrival $clock]
  puts $handle [format "figure clock_mean_arrival_ns %.3f" $register_arrival]
  foreach pin [get_pins -quiet *.u_macro/A_CLK] {
    with_output_to_variable arrival [list report_arrival -digits 4 $pin]
    if {[regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $arrival -> early late]} {
      puts $handle [format "figure sram_clock_lead_ns %s %.3f" [get_full_name $pin] \
        [expr {$register_arrival - ($early + $late) / 2}]]
    }
  }
}
close $handle

# PATHS
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} >> $report
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} >> $report
report_checks -path_delay min -to [get_pins $sram_inputs] -group_path_count 10 -format end >> $report
report_checks -path_delay min -to [get_pins $sram_inputs] -fields {slew cap fanout} >> $report
if {!$placed} {
  with_output_to_variable skew report_clock_skew
  with_output_to_variable latency report_clock_latency
  set handle [open $report a]
  puts $handle $skew$latency
  close $handle
}
