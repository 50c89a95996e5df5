source [file join [file dirname [info script]] clock_roots.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set stripe_width 30.0
set top_chain_most 3300

proc location_of {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$inst getBBox]
  list [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}] [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
}

proc pin_location {bterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$bterm getBBox]
  list [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}] [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
}

# Columns of flops in stripes of equal width, alternating direction from
# stripe to stripe, taken from west to east or from east to west.
proc serpentine {flops stripe_width westward} {
  set keyed {}
  foreach flop $flops {
    lassign $flop x y
    set stripe [expr {int(floor($x / $stripe_width))}]
    set order [expr {$westward ? -$stripe : $stripe}]
    set along [expr {$order % 2 == 0 ? $y : -$y}]
    lappend keyed [list $order $along $flop]
  }
  lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lindex $entry 2
  }
}

# Out along the southern half of the flops and back along the northern
# half, so that both ends of the run lie at its west end.
proc out_and_back {flops stripe_width} {
  set sorted [lsort -real -index 1 $flops]
  set half [expr {[llength $sorted] / 2}]
  concat [serpentine [lrange $sorted 0 [expr {$half - 1}]] $stripe_width 0] \
    [serpentine [lrange $sorted $half end] $stripe_width 1]
}

proc place_cell {master name x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc new_net {name} {
  odb::dbNet_create [ord::get_db_block] $name
}

# Cells that only held a pin constant (tie cells and the buffers after them) go with the old net.
proc remove_dead_driver {net} {
  if {[$net getBTerms] ne ""} {
    return
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      return
    }
  }
  if {$driver eq "" || ![regexp {^sg13g2_(tie|buf_)} [[$driver getMaster] getName]]} {
    return
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_dead_driver $input
  }
}

# Takes an input pin off the net that held it constant and puts it on net.
proc reconnect_input {iterm net} {
  set old_net [$iterm getNet]
  $iterm disconnect
  if {$old_net ne "NULL"} {
    remove_dead_driver $old_net
  }
  $iterm connect $net
}

# Lockup latch, open while its gate clock is low, from input net to a new net.
proc lockup_latch {name x y input gate_clock tie_net} {
  set latch [place_cell sg13g2_dllrq_1 $name $x $y]
  [$latch findITerm D] connect $input
  [$latch findITerm GATE_N] connect $gate_clock
  [$latch findITerm RESET_B] connect $tie_net
  set output [new_net ${name}_q]
  [$latch findITerm Q] connect $output
  return $output
}

# Shifts the chain along the flops, from input net; returns the last Q net.
proc shift_through {flops input} {
  set previous $input
  foreach flop $flops {
    set inst [lindex $flop 2]
    set shift_in [$inst findITerm SCD]
    $shift_in disconnect
    $shift_in connect $previous
    set previous [[$inst findITerm Q] getNet]
  }
  return $previous
}

# A segment's last flop feeds a lockup latch, which a synchronizer's first
# stage must not drive: such a flop moves one place up.
proc end_off_synchronizer {flops} {
  set last [expr {[llength $flops] - 1}]
  for {set position $last} {$position > 0} {incr position -1} {
    if {![regexp {\.meta(\$|$)} [[lindex $flops $position 2] getName]]} {
      break
    }
  }
  if {$position == $last} {
    return $flops
  }
  concat [lreplace $flops $position $position] [list [lindex $flops $position]]
}

# NETS
# The chain ends take the TAP's synchronized reset, so that scan_out is low
# after reset, as the RTL ties it.
set scan_enable [[$block findBTerm scan_en] getNet]
set test_clock [[$block findBTerm tck] getNet]
set tap_reset [$block findNet u_tap_reset_sync.released]
if {$tap_reset eq "NULL"} {
  utl::error FLW 922 "No net u_tap_reset_sync.released for the chain ends' reset"
}

# FLOPS BY CLOCK DOMAIN
set domain(core_clk) {}
set domain(link_clk) {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [clock_root [[$inst findITerm CLK] getNet]] port muxed
  if {!$muxed || ![info exists domain($port)]} {
    utl::error FLW 921 "Scan flop [$inst getName] is clocked from $port, not through a clock mux"
  }
  lappend domain($port) [list {*}[location_of $inst] $inst]
}

# CHAIN CONTENTS
# Chain 0 holds the core_clk flops and chain 1 the link_clk flops. The
# core_clk domain alone is longer than the cores' own chains, so its
# easternmost flops, which stand near the north stream, finish chain 1
# behind a lockup latch and no top chain sets a longer shift.
set by_x [lsort -real -index 0 $domain(core_clk)]
set core_clk_kept [lrange $by_x 0 [expr {$top_chain_most - 1}]]
set core_clk_moved [lrange $by_x $top_chain_most end]
set segments(0) [list [out_and_back $core_clk_kept $stripe_width]]
set segments(1) [list [out_and_back $domain(link_clk) $stripe_width]]
if {[llength $core_clk_moved]} {
  lappend segments(1) [out_and_back $core_clk_moved $stripe_width]
}

# Chains 2 to 9 pass through the cores, two a core.
set cores {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ldpc_core"} {
    lappend cores $inst
  }
}
set cores [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $cores]
set chain 2
foreach core $cores {
  foreach core_chain {0 1} {
    set segments($chain) [list [list core $core $core_chain]]
    incr chain
  }
}

# STITCHING
# Every chain starts and ends in a flop on the raw tck branch at its scan
# pins, with a lockup latch on tck between that branch and the muxed trees,
# so the test pins' registers share the TAP's short tree. A latch gated by
# the launching flop's clock joins two muxed trees inside chain 1.
set map [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $map [format "%-5s %-12s %-13s %-9s %-22s %s" chain scan_in scan_out top_flops contents "first ... last element between the tck ends"]
for {set chain 0} {$chain < 10} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  lassign [pin_location $scan_in] in_x in_y
  lassign [pin_location $scan_out] out_x out_y
  set core_left [ord::dbu_to_microns [[$block getCoreArea] xMin]]

  set tie [place_cell sg13g2_tiehi scan_tie_$chain [expr {$core_left + 8.0}] $in_y]
  set tie_net [new_net scan_tie_${chain}_high]
  [$tie findITerm L_HI] connect $tie_net

  set port_net [$scan_in getNet]
  if {$port_net eq "NULL"} {
    set port_net [new_net "scan_in\[$chain\]"]
    $scan_in connect $port_net
  }
  # A port buffer left without loads goes; any other load is an error.
  foreach iterm [$port_net getITerms] {
    set buffer [$iterm getInst]
    if {![string match sg13g2_buf* [[$buffer getMaster] getName]]} {
      utl::error FLW 920 "scan_in\[$chain\] already drives [$buffer getName]"
    }
    set output_net [[$buffer findITerm X] getNet]
    if {$output_net ne "NULL" && [llength [$output_net getITerms]] > 1} {
      utl::error FLW 920 "scan_in\[$chain\] already drives [$buffer getName]"
    }
    odb::dbInst_destroy $buffer
    if {$output_net ne "NULL"} {
      odb::dbNet_destroy $output_net
    }
  }
  # The port budget counts from the mean register latency, which the cores'
  # earlier registers pull down in flat timing: a delay cell keeps shift hold
  # at the head flop in both views.
  set delay [place_cell sg13g2_dlygate4sd3_1 scan_in_delay_$chain [expr {$core_left + 2.0}] $in_y]
  [$delay findITerm A] connect $port_net
  set delayed_net [new_net scan_in_delayed_$chain]
  [$delay findITerm X] connect $delayed_net

  set head [place_cell sg13g2_sdfrbpq_1 scan_head_$chain [expr {$core_left + 2.0}] $in_y]
  [$head findITerm SCD] connect $delayed_net
  [$head findITerm CLK] connect $test_clock
  [$head findITerm SCE] connect $scan_enable
  [$head findITerm RESET_B] connect $tap_reset
  set previous [new_net scan_head_${chain}_q]
  [$head findITerm Q] connect $previous
  [$head findITerm D] connect $previous
  set previous [lockup_latch scan_lockup_in_$chain [expr {$core_left + 14.0}] $in_y $previous $test_clock $tie_net]

  set count 2
  set contents {}
  set first ""
  set last ""
  set last_clock ""
  foreach segment $segments($chain) {
    if {[lindex $segment 0] eq "core"} {
      lassign $segment - core core_chain

      # The RTL ties a core's scan inputs low, so outside shift they are held
      # low here too, which also keeps the head flop's state out of the core.
      set hold_low [place_cell sg13g2_and2_1 scan_in_hold_$chain [expr {$core_left + 20.0}] $in_y]
      [$hold_low findITerm A] connect $previous
      [$hold_low findITerm B] connect $scan_enable
      set previous [new_net scan_in_held_$chain]
      [$hold_low findITerm X] connect $previous
      reconnect_input [$core findITerm "scan_in\[$core_chain\]"] $previous
      set previous [new_net "[$core getName]_scan_out_$core_chain"]
      [$core findITerm "scan_out\[$core_chain\]"] connect $previous
      lappend contents "[$core getName] chain $core_chain"
      set first "[$core getName]/scan_in\[$core_chain\]"
      set last "[$core getName]/scan_out\[$core_chain\]"
      continue
    }
    if {$last_clock ne ""} {
      lassign [location_of [lindex $segment 0 2]] x y
      set mid_tie [place_cell sg13g2_tiehi scan_tie_mid_$chain $x $y]
      set mid_net [new_net scan_tie_mid_${chain}_high]
      [$mid_tie findITerm L_HI] connect $mid_net
      set previous [lockup_latch scan_lockup_mid_$chain $x $y $previous $last_clock $mid_net]
    }
    set segment [end_off_synchronizer $segment]
    set previous [shift_through $segment $previous]
    set last_flop [lindex $segment end 2]
    set last_clock [[$last_flop findITerm CLK] getNet]
    incr count [llength $segment]
    lappend contents "[llength $segment] [lindex [clock_root $last_clock] 0]"
    if {$first eq ""} {
      set first [[lindex $segment 0 2] getName]
    }
    set last [$last_flop getName]
  }

  set previous [lockup_latch scan_lockup_out_$chain [expr {$core_left + 14.0}] $out_y $previous $test_clock $tie_net]
  set tail [place_cell sg13g2_sdfrbpq_1 scan_tail_$chain [expr {$core_left + 2.0}] $out_y]
  [$tail findITerm SCD] connect $previous
  [$tail findITerm CLK] connect $test_clock
  [$tail findITerm SCE] connect $scan_enable
  [$tail findITerm RESET_B] connect $tap_reset
  set tail_net [new_net scan_tail_${chain}_q]
  [$tail findITerm Q] connect $tail_net
  [$tail findITerm D] connect $tail_net

  set old_net [$scan_out getNet]
  $scan_out disconnect
  if {$old_net ne "NULL"} {
    remove_dead_driver $old_net
  }
  $scan_out connect $tail_net

  set description [join $contents ", "]
  puts $map [format "%-5d %-12s %-13s %-9d %-22s %s ... %s" $chain "scan_in\[$chain\]" "scan_out\[$chain\]" $count \
    $description $first $last]
  utl::info FLW 904 "Scan chain $chain: $count flops at the top ($description)"
}
close $map

# SCAN ENABLE BUFFER
# Every scan_en load moves behind one buffer at the port, so that repair
# builds its tree from there and no load is left on the port's own net.
set enable_port [$block findBTerm scan_en]
lassign [pin_location $enable_port] - enable_y
set core_left [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set enable_buffer [place_cell sg13g2_buf_8 scan_en_port_buffer [expr {$core_left + 2.0}] $enable_y]
set enable_loads [$scan_enable getITerms]
set buffered_enable [new_net scan_en_buffered]
foreach iterm $enable_loads {
  $iterm disconnect
  $iterm connect $buffered_enable
}
[$enable_buffer findITerm A] connect $scan_enable
[$enable_buffer findITerm X] connect $buffered_enable

global_connect
