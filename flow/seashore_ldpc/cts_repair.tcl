# CONSTRAINTS WITH THE TREE
# The port delays count from the registers' mean clock arrival once the tree
# exists, so the constraints are read again, in both modes.
source [file join [file dirname [info script]] modes.tcl]

# STAGING SRAM CLOCKS
# The SRAMs' data input hold is worst at the slow corner, so their clock
# pins are scheduled ahead of the core_clk registers there, by the lead that
# sram_clock_lead.tcl gives their macro. They
# join the tree net whose slow arrival comes nearest that time, with room
# for two more loads and near by, and the choice is made again once from the
# arrival that the pins then see.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set sram_lead [dict get $::sram_clock_lead $::sram_masters]
set fanout_most 6

proc slow_arrival {pin} {
  with_output_to_variable text [list report_arrival -scene slow -digits 4 $pin]
  if {[regexp {\(core_clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  return ""
}

set register_mean [mean_clock_arrival core_clk slow]

set sram_x 0.0
set sram_y 0.0
foreach pin $::sram_clock_pins {
  lassign [$pin getAvgXY] found x y
  set sram_x [expr {$sram_x + double($x) / $dbu / [llength $::sram_clock_pins]}]
  set sram_y [expr {$sram_y + double($y) / $dbu / [llength $::sram_clock_pins]}]
}

proc driver_location {iterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [[$iterm getInst] getBBox]
  list [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}] [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
}

# Tree nets below the core_clk mux that carry the clock upright and that no
# gate stands on, with their slow arrival and their driver's distance from
# the SRAM clock pins.
set candidates {}
set pending [list [list $::sram_clock_net 0]]
set seen {}
while {[llength $pending]} {
  lassign [lindex $pending 0] net inverted
  set pending [lrange $pending 1 end]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  set loads 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
      continue
    }
    incr loads
    set master [[$iterm getInst] getMaster]
    if {[string match sg13g2_buf* [$master getName]]} {
      lappend pending [list [[[$iterm getInst] findITerm X] getNet] $inverted]
    } elseif {[string match sg13g2_inv* [$master getName]]} {
      lappend pending [list [[[$iterm getInst] findITerm Y] getNet] [expr {!$inverted}]]
    }
  }
  if {$inverted || $driver eq "" || $loads > $fanout_most} {
    continue
  }
  if {![regexp {^sg13g2_(buf|inv)} [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set arrival [slow_arrival [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]]
  if {$arrival eq ""} {
    continue
  }
  lassign [driver_location $driver] x y
  lappend candidates [list $net $arrival [expr {abs($x - $sram_x) + abs($y - $sram_y)}]]
}
if {![llength $candidates]} {
  utl::error FLW 941 "No tree net below [$::sram_clock_net getName] can feed the staging SRAM clock pins"
}

# A millimetre of wire is weighed like 0.4 ns of arrival.
proc best_candidate {candidates target} {
  set best ""
  foreach candidate $candidates {
    lassign $candidate net arrival distance
    set score [expr {abs($arrival - $target) + 0.0004 * $distance}]
    if {$best eq "" || $score < [lindex $best 0]} {
      set best [list $score $net $arrival $distance]
    }
  }
  lrange $best 1 end
}

proc hang_srams {net} {
  foreach pin $::sram_clock_pins {
    if {[$pin getNet] ne "NULL"} {
      $pin disconnect
    }
    $pin connect $net
  }
  estimate_parasitics -placement
}

set target [expr {$register_mean - $sram_lead}]
set best {}
foreach attempt {1 2 3} {
  lassign [best_candidate $candidates $target] net arrival distance
  hang_srams $net
  set reference [lindex $::sram_clock_pins 0]
  set pin_arrival [slow_arrival [get_pins [[$reference getInst] getName]/[[$reference getMTerm] getName]]]
  set lead [expr {$register_mean - $pin_arrival}]
  utl::info FLW 942 [format "SRAM clock on %s (driver at %.3f ns, %.0f um away): pins at %.3f ns, %.3f ns ahead of the registers' mean %.3f ns at slow" \
    [$net getName] $arrival $distance $pin_arrival $lead $register_mean]
  if {![llength $best] || abs($lead - $sram_lead) < abs([lindex $best 1] - $sram_lead)} {
    set best [list $net $lead]
  }
  set target [expr {$target + $lead - $sram_lead}]
}
hang_srams [lindex $best 0]
utl::info FLW 944 [format "SRAM clock kept on %s, %.3f ns ahead" [[lindex $best 0] getName] [lindex $best 1]]

# RAW TCK BRANCH
# In shift, the stream registers on the link_clk tree and the test pins'
# registers on the raw tck branch (TAP, chain ends, lockup latches) are
# judged in one port skew window of 1 ns. Delay cells at the root of the raw
# branch hold it back until its mean arrival at slow is within 0.2 ns of the
# link_clk registers' mean; the clock muxes keep the undelayed tck.
source [file join [file dirname [info script]] clock_roots.tcl]

proc slow_tck_arrival {pin} {
  with_output_to_variable text [list report_arrival -scene slow -digits 4 $pin]
  if {[regexp {\(tck \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  return ""
}

set raw_pins {}
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL"} {
    set clock_pin [$inst findITerm GATE_N]
  }
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL" || [[$inst getMaster] isBlock]} {
    continue
  }
  if {[clock_root [$clock_pin getNet]] eq {tck 0}} {
    lappend raw_pins [get_pins [$inst getName]/[[$clock_pin getMTerm] getName]]
  }
}

set mux_input [[$block findInst u_core_clock_mux.u_cell] findITerm A1]
set root_net [$mux_input getNet]
set link_mean [mean_clock_arrival link_clk slow]
for {set delays 0} {$delays <= 16} {incr delays} {
  set arrivals {}
  foreach pin $raw_pins {
    set arrival [slow_tck_arrival $pin]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  set raw_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  utl::info FLW 943 [format "Raw tck branch: %d delay cells, mean %.3f ns over %d registers and latches, link_clk registers %.3f ns at slow" \
    $delays $raw_mean [llength $arrivals] $link_mean]
  if {$raw_mean >= $link_mean - 0.2} {
    break
  }
  set loads {}
  foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal] && ![string match u_*_clock_mux* [[$iterm getInst] getName]]} {
      lappend loads $iterm
    }
  }
  insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -buffer_name tck_delay -net_name tck_delayed \
    -load_pins [lmap iterm $loads {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
  set root_net [[lindex $loads 0] getNet]
  foreach iterm [$root_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set_dont_touch [[$iterm getInst] getName]
    }
  }
  estimate_parasitics -placement
}

# REPAIR
repair_timing_helper
detailed_placement
check_placement
