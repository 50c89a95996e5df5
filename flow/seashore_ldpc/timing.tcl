# DESIGN
# One mode and one corner a session (CORNERS=slow or CORNERS=fast). The
# constraints are read from their source, because the flow's copy names the
# slow library in its driving cells. The view "flow" is the functional file
# with the test pins free, as the layout flow reads it.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(REPORT_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb
set tree [expr {$stage ni {3_place}}]
set ::clock_tree_built $tree
read_sdc $::env(REPORT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {$tree} {
  set_propagated_clock [all_clocks]
}
if {[string match 5_route $stage] || [string match 6_* $stage]} {
  extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
} else {
  estimate_parasitics -placement
}

set mode $::env(REPORT_MODE)
set corner $::env(CORNERS)
set report $::env(REPORT_FILE)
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
set handle [open $report w]
puts $handle "figure stage $stage"
puts $handle "figure mode $mode"
puts $handle "figure corner $corner"
puts $handle [format "figure setup_wns_ns %.3f" [expr {[sta::worst_slack_cmd max] * 1e9}]]
puts $handle [format "figure setup_tns_ns %.3f" [expr {[sta::total_negative_slack_cmd max] * 1e9}]]
puts $handle [format "figure hold_wns_ns %.3f" [expr {[sta::worst_slack_cmd min] * 1e9}]]
puts $handle [format "figure hold_tns_ns %.3f" [expr {[sta::total_negative_slack_cmd min] * 1e9}]]
puts $handle [format "figure cells %d" $cells]
puts $handle [format "figure cells_without_ties %d" [expr {$cells - $ties}]]
puts $handle [format "figure scan_flops %d" $flops]
puts $handle [format "figure cell_area_um2 %.0f" $cell_area]
puts $handle [format "figure utilization_pct %.1f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# SRAM INPUT HOLD
set sram_cells [get_cells -filter "ref_name =~ RM_IHPSG13_*"]
foreach {group pattern} {din A_DIN* addr A_ADDR* bist A_BIST_*} {
  set worst 1e9
  set failing 0
  set pins [get_pins -of_objects $sram_cells -filter "name =~ $pattern && direction == input"]
  foreach pin $pins {
    if {[get_name $pin] eq "A_BIST_CLK"} {
      continue
    }
    set slack [get_property $pin slack_min]
    set worst [expr {min($worst, $slack)}]
    if {$slack < 0} {
      incr failing
    }
  }
  puts $handle [format "figure sram_hold_%s_ns %.3f (%d of %d pins below 0)" $group $worst $failing [llength $pins]]
}

# CLOCKS
# Latency and skew over each clock's registers at the top, the SRAMs left
# out, and the staging SRAMs' clock pins against the core_clk registers'
# mean.
if {$tree} {
  foreach clock [lmap clock [all_clocks] {get_name $clock}] {
    set found [::clock_arrival::sinks $clock]
    if {![dict exists $found $corner]} {
      continue
    }
    set times {}
    dict for {pin time} [dict get $found $corner] {
      if {![string match RM_IHPSG13_* [get_property [$pin instance] ref_name]]} {
        lappend times $time
      }
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts $handle [format "figure clock_%s_latency_ns mean %.3f min %.3f max %.3f skew %.3f over %d registers" $clock $mean \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
      [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}] [llength $times]]
    if {$clock eq "core_clk"} {
      foreach pin [get_pins -of_objects $sram_cells -filter "name == A_CLK"] {
        with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
        if {[regexp {\(core_clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
          puts $handle [format "figure sram_clock_lead_ns %.3f at %s" [expr {$mean - ($early + $late) / 2}] [get_full_name $pin]]
        }
      }
      foreach pin [get_pins -of_objects [get_cells -filter "ref_name == ldpc_core"] -filter "name == core_clk"] {
        with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
        if {[regexp {\(core_clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
          puts $handle [format "figure core_clock_pin_ns %.3f at %s" [expr {($early + $late) / 2}] [get_full_name $pin]]
        }
      }
    }
  }
}
close $handle

# PATHS
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} >> $report
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} >> $report
report_checks -path_delay min -to [get_pins -of_objects $sram_cells -filter "direction == input"] -group_path_count 5 -format end >> $report
