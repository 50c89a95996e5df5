set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set name "$mode $corner"
set failed 0

proc fail {text} {
  global failed
  puts "FAIL  $text"
  set failed 1
}

proc verdict {} {
  global failed name
  puts "FLAT TIMING [expr {$failed ? {FAIL} : {PASS}}] $name"
  exit $failed
}

# INPUTS
set missing {}
foreach variable {FLAT_LEFS FLAT_LIBS FLAT_TOP_NETLIST FLAT_CORE_NETLIST FLAT_SDC FLAT_PARTITIONS} {
  if {![info exists ::env($variable)] || [string trim $::env($variable)] eq ""} {
    lappend missing $variable
    continue
  }
  if {$variable ne "FLAT_PARTITIONS"} {
    foreach path $::env($variable) {
      if {![file exists $path]} {
        lappend missing $path
      }
    }
  }
}
if {[llength $missing]} {
  fail "missing [join $missing {, }]"
  verdict
}

foreach lef $::env(FLAT_LEFS) {
  read_lef $lef
}
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_CORE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design -hier seashore_ldpc

# PARASITICS
# The top's file covers its own nets; each partition's file is read under its
# instance, so the nets that cross a boundary take both halves.
set spefs {}
if {[info exists ::env(FLAT_TOP_SPEF)] && [file exists $::env(FLAT_TOP_SPEF)]} {
  read_spef $::env(FLAT_TOP_SPEF)
  lappend spefs top
} else {
  fail "no parasitics of the top"
}
foreach partition $::env(FLAT_PARTITIONS) {
  if {[info exists ::env(FLAT_CORE_SPEF)] && [file exists $::env(FLAT_CORE_SPEF)]} {
    read_spef -path $partition $::env(FLAT_CORE_SPEF)
    lappend spefs $partition
  } else {
    fail "no parasitics of $partition"
  }
}
puts "flat $name: parasitics of [expr {[llength $spefs] ? [join $spefs {, }] : {no level}}]"

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# SLACK
foreach {check side} {setup max hold min} {
  set wns [sta::worst_slack_cmd $side]
  set tns [sta::total_negative_slack_cmd $side]
  set wns_ns [sta::time_sta_ui $wns]
  set tns_ns [sta::time_sta_ui $tns]
  puts [format "figure flat_%s_wns_ns %s %s %.3f" $check $mode $corner $wns_ns]
  puts [format "figure flat_%s_tns_ns %s %s %.3f" $check $mode $corner $tns_ns]
  if {$wns_ns < 0} {
    fail [format "%s slack %.3f ns, total %.3f ns" $check $wns_ns $tns_ns]
    report_checks -path_delay $side -group_path_count 3 -format end
  } else {
    report_checks -path_delay $side -group_path_count 1 -format end
  }
}

# CLOCK ARRIVAL ACROSS LEVELS
# Latency to every register, by level: the top's tree up to a partition's
# clock pin plus the partition's own tree. The partitions' mean must stay
# within the port-register window of the top's mean, because their ports are
# registered on both sides of each boundary.
set clock [expr {$mode eq "shift" ? "tck" : "core_clk"}]
set period [sta::time_sta_ui [[lindex [get_clocks $clock] 0] period]]
set window [expr {max(0.02 * $period, 0.3)}]
set groups [concat top $::env(FLAT_PARTITIONS)]
foreach group $groups {
  set sum($group) 0.0
  set count($group) 0
  set early($group) 1e9
  set late($group) -1e9
}
foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
  set pin_name [get_full_name $pin]
  set group top
  foreach partition $::env(FLAT_PARTITIONS) {
    if {[string match "$partition/*" $pin_name]} {
      set group $partition
    }
  }
  set latest [get_property $pin arrival_max_rise]
  set earliest [get_property $pin arrival_min_rise]
  if {![string is double -strict $latest] || ![string is double -strict $earliest]} {
    continue
  }
  set sum($group) [expr {$sum($group) + ($latest + $earliest) / 2}]
  incr count($group)
  set early($group) [expr {min($early($group), $earliest)}]
  set late($group) [expr {max($late($group), $latest)}]
}
if {$count(top) == 0} {
  fail "no register of the top is clocked by $clock"
  verdict
}
set top_mean [expr {$sum(top) / $count(top)}]
foreach group $groups {
  if {$count($group) == 0} {
    fail "no register of $group is clocked by $clock"
    continue
  }
  set mean [expr {$sum($group) / $count($group)}]
  set split ""
  set clock_pin [get_pins -quiet $group/core_clk]
  if {$clock_pin ne ""} {
    set pin_late [get_property $clock_pin arrival_max_rise]
    set pin_early [get_property $clock_pin arrival_min_rise]
    if {[string is double -strict $pin_late] && [string is double -strict $pin_early]} {
      set at_pin [expr {($pin_late + $pin_early) / 2}]
      set split [format ", %.3f ns to its clock pin and %.3f ns inside" $at_pin [expr {$mean - $at_pin}]]
    }
  }
  puts [format "latency %s %s %s %s: %d registers, %.3f to %.3f ns, mean %.3f ns%s, %+.3f ns from the top's mean" \
    $clock $mode $corner $group $count($group) $early($group) $late($group) $mean $split [expr {$mean - $top_mean}]]
  if {abs($mean - $top_mean) > $window} {
    fail [format "%s mean latency %.3f ns from the top's, window %.3f ns" $group [expr {$mean - $top_mean}] $window]
  }
}

verdict
