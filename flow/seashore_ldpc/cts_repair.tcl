# CONSTRAINTS WITH THE TREE
# The port delays count from the registers' mean clock arrival once the tree
# exists, so the constraints are read again, in both modes.
source [file join [file dirname [info script]] modes.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CORE CLOCK PINS
# The tree builder counts a core's clock pin as a sink with the latency that
# the view's clock tree paths give, which lies between the core's SRAMs and
# its registers, so the cores' registers came out up to 0.19 ns after the
# top's. Each core's clock pin gets a buffered branch of its own instead,
# from the tree net that brings the core's registers nearest the top's mean
# arrival at slow, given the register latency that the core's views report.
# Where no net brings them that early, buffers between the clock mux and
# the register tree hold the top's registers back, and the branches may
# leave the tree above them.
source [file join [file dirname [info script]] .. clock_branch.tcl]
source $::env(CORE_CLOCK_TCL)
set ::core_branch_spacing [expr {800 * $dbu}]
set ::core_branch_master [[ord::get_db] findMaster sg13g2_buf_16]
set ::branch_serial 0
set cores [lsearch -all -inline -not [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "ldpc_core" ? $inst : ""}
}] {}]

# Tries every net from the pin's leaf up to the root and returns the one
# whose branch comes nearest the target, with the pin's arrival; the pin is
# left off the tree.
proc best_core_branch {inst target} {
  set block [ord::get_db_block]
  set name [$inst getName]
  set clock_pin [$inst findITerm core_clk]
  set pin_xy [pin_location $clock_pin]
  if {[$clock_pin getNet] ne "NULL"} {
    set ::core_leaf($name) [$clock_pin getNet]
  }
  set tree_nets [tree_ancestors $::core_leaf($name)]
  if {![llength $tree_nets]} {
    utl::error FLW 948 "$name/core_clk is not on a buffered tree net"
  }
  $clock_pin disconnect
  set best {}
  foreach net $tree_nets {
    lassign [add_branch $block $::core_branch_master [string map {. _} $name]_clock[incr ::branch_serial] $net \
      [nearest_pin $net {*}$pin_xy] $pin_xy $::core_branch_spacing] buffers branch_net
    $clock_pin connect $branch_net
    estimate_parasitics -placement
    set arrival [clock_arrival $name/core_clk slow]
    if {![llength $best] || abs($arrival - $target) < abs([lindex $best 1] - $target)} {
      set best [list $net $arrival]
    }
    $clock_pin disconnect
    remove_branch $buffers
  }
  return $best
}

set root_net $::sram_clock_net
set delay_buffers {}
set latest 1e9
while 1 {
  set register_mean [mean_clock_arrival core_clk slow]
  set core_target [expr {$register_mean - $ldpc_core_register_latency}]
  set late {}
  foreach inst $cores {
    lassign [best_core_branch $inst $core_target] net arrival
    [$inst findITerm core_clk] connect $::core_leaf([$inst getName])
    lappend late [expr {$arrival - $core_target}]
  }
  estimate_parasitics -placement
  utl::info FLW 950 [format "Register tree delayed by %d buffers: mean arrival %.3f ns at slow; the cores' registers can come %s ns after it" \
    [llength $delay_buffers] $register_mean [join [lmap value $late {format %+.3f $value}] " "]]
  if {[llength $delay_buffers] && [tcl::mathfunc::max {*}$late] > $latest - 0.01} {
    set last [lindex $delay_buffers end]
    set root_net [[$last findITerm A] getNet]
    remove_buffers [list [$last getName]]
    set delay_buffers [lrange $delay_buffers 0 end-1]
    estimate_parasitics -placement
    set register_mean [mean_clock_arrival core_clk slow]
    set core_target [expr {$register_mean - $ldpc_core_register_latency}]
    break
  }
  set latest [tcl::mathfunc::max {*}$late]
  if {$latest <= 0.03 || [llength $delay_buffers] >= 6} {
    break
  }
  set root_net [delay_clock_net $root_net core_clk_root_delay_[llength $delay_buffers]]
  lappend delay_buffers [[net_driver $root_net] getInst]
  estimate_parasitics -placement
}
foreach buffer $delay_buffers {
  set_dont_touch [$buffer getName]
}

# Each core's branch loads the nets of the others, so the choice is made
# again with all of them in place, and once more after another buffer at
# the root where a core still comes more than 0.04 ns late.
proc hang_core {inst target} {
  set block [ord::get_db_block]
  set name [$inst getName]
  set clock_pin [$inst findITerm core_clk]
  set before [clock_arrival $name/core_clk slow]
  lassign [best_core_branch $inst $target] best
  set pin_xy [pin_location $clock_pin]
  lassign [add_branch $block $::core_branch_master [string map {. _} $name]_clock[incr ::branch_serial] $best \
    [nearest_pin $best {*}$pin_xy] $pin_xy $::core_branch_spacing] buffers branch_net
  $clock_pin connect $branch_net
  remove_unloaded_buffer $::core_leaf($name)
  estimate_parasitics -placement
  set after [clock_arrival $name/core_clk slow]
  set late [expr {$after - $target}]
  utl::info FLW 949 [format "%s clock from %s over %d buffers: pin %.3f ns before, %.3f ns now at slow, registers %+.3f ns from the top's mean" \
    $name [$best getName] [llength $buffers] $before $after $late]
  return $late
}

foreach inst $cores {
  hang_core $inst $core_target
}
for {set pass 0} {$pass < 2} {incr pass} {
  set late [lmap inst $cores {hang_core $inst $core_target}]
  if {[tcl::mathfunc::max {*}$late] <= 0.03 || [llength $delay_buffers] >= 8} {
    break
  }
  set root_net [delay_clock_net $root_net core_clk_root_delay_[llength $delay_buffers] u_core*_clock*]
  lappend delay_buffers [[net_driver $root_net] getInst]
  set_dont_touch [[lindex $delay_buffers end] getName]
  estimate_parasitics -placement
  set register_mean [mean_clock_arrival core_clk slow]
  set core_target [expr {$register_mean - $ldpc_core_register_latency}]
}
# A core that comes more than 0.06 ns early gets buffers before its pin,
# since its registers would launch into the top's too soon for hold.
foreach inst $cores {
  set name [$inst getName]
  for {set added 0} {$added < 3} {incr added} {
    set late [expr {[clock_arrival $name/core_clk slow] + $ldpc_core_register_latency - $register_mean}]
    if {$late >= -0.06} {
      break
    }
    delay_clock_net [[$inst findITerm core_clk] getNet] [string map {. _} $name]_clock_pin_delay_$added
    estimate_parasitics -placement
  }
  utl::info FLW 952 [format "%s registers %+.3f ns from the top's mean after %d buffers at its pin" $name \
    [expr {[clock_arrival $name/core_clk slow] + $ldpc_core_register_latency - $register_mean}] $added]
}

detailed_placement

# WEST CAPTURE REGISTERS
# The registers that capture the west stream came about 0.2 ns after the
# link_clk mean, which the input budget counts from, and their inputs were
# padded for hold in func. Each of their leaf buffers moves up the tree to
# the net that brings them nearest 0.05 ns ahead of the mean at slow.
proc link_arrival {pin} {
  with_output_to_variable text [list report_arrival -scene slow -digits 4 $pin]
  if {[regexp {\(link_clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  utl::error FLW 953 "No rising link_clk arrival at [get_full_name $pin]"
}

set capture_target [expr {[mean_clock_arrival link_clk slow] - 0.05}]
set capture_leaves {}
foreach bterm [$block getBTerms] {
  if {![regexp {^in_(valid|last|data)} [$bterm getName]]} {
    continue
  }
  set pending [list [$bterm getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf* $master] || [string match sg13g2_dlygate* $master]} {
        lappend pending [[$inst findITerm X] getNet]
      } elseif {[string match sg13g2_sdf* $master] && [[$iterm getMTerm] getName] eq "D"} {
        set clock_net [[$inst findITerm CLK] getNet]
        if {$clock_net ne "NULL"} {
          dict set capture_leaves [$clock_net getName] [$inst getName]/CLK
        }
      }
    }
  }
}
if {![dict size $capture_leaves]} {
  utl::error FLW 955 "No register captures the west stream's input ports"
}
# A net takes no more leaves than Liberty's fanout limit allows.
set leaf_fanout_most 8
dict for {leaf_name sample} $capture_leaves {
  set leaf_buffer [[net_driver [$block findNet $leaf_name]] getInst]
  if {![string match sg13g2_buf* [[$leaf_buffer getMaster] getName]]} {
    continue
  }
  set input [$leaf_buffer findITerm A]
  set original [$input getNet]
  set before [link_arrival [get_pins $sample]]
  set best [list $original [expr {abs($before - $capture_target)}] $before]
  foreach net [lrange [tree_ancestors $original] 1 end] {
    if {[llength [lsearch -all -inline -not [lmap iterm [$net getITerms] {$iterm isInputSignal}] 0]] >= $leaf_fanout_most} {
      continue
    }
    $input disconnect
    $input connect $net
    estimate_parasitics -placement
    set arrival [link_arrival [get_pins $sample]]
    if {abs($arrival - $capture_target) < [lindex $best 1]} {
      set best [list $net [expr {abs($arrival - $capture_target)}] $arrival]
    }
  }
  $input disconnect
  $input connect [lindex $best 0]
  if {[lindex $best 0] ne $original} {
    remove_unloaded_buffer $original
  }
  estimate_parasitics -placement
  utl::info FLW 954 [format "Capture leaf %s from %s: %.3f ns before, %.3f ns now at slow, target %.3f ns" \
    $leaf_name [[lindex $best 0] getName] $before [lindex $best 2] $capture_target]
}

# STAGING SRAM CLOCKS
# Hold into the SRAMs' data inputs needs their clock pins ahead of the
# core_clk registers, by at least the lead that sram_clock_lead.tcl gives
# their macro. They join the tree net with room for two more loads that
# arrives latest within that lead at slow and lies near by, and the choice
# is made again once from the arrival that the pins then see.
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

# A millimetre of wire is weighed like 0.4 ns of arrival. Nets over 400 um
# away count only where no nearer one gives the lead, since an unbuffered
# clock wire of a millimetre ran through the crowded band beside the SRAMs'
# pins.
proc best_candidate {candidates target} {
  set best ""
  foreach candidate $candidates {
    lassign $candidate net arrival distance
    set short [expr {$arrival <= $target ? $target - $arrival : 1000 + $arrival - $target}]
    if {$distance > 400} {
      set short [expr {$short + 100}]
    }
    set score [expr {$short + 0.0004 * $distance}]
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
  if {![llength $best] || ($lead >= $sram_lead && ([lindex $best 1] < $sram_lead || $lead < [lindex $best 1]))
      || ($lead < $sram_lead && [lindex $best 1] < $sram_lead && $lead > [lindex $best 1])} {
    set best [list $net $lead]
  }
  if {$lead >= $sram_lead} {
    break
  }
  set target [expr {$target - ($sram_lead - $lead)}]
}
hang_srams [lindex $best 0]
utl::info FLW 944 [format "SRAM clock kept on %s, %.3f ns ahead" [[lindex $best 0] getName] [lindex $best 1]]

# RAW TCK BRANCH
# In shift, the stream registers on the link_clk tree and the test pins'
# registers on the raw tck branch (TAP, chain ends, lockup latches) are
# judged in one port skew window of 1 ns. Delay cells at the root of the raw
# branch, and buffers for the last step, hold it back until its mean arrival
# at slow is within 0.2 ns of the link_clk registers' mean; the clock muxes
# keep the undelayed tck.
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
set core_mean [mean_clock_arrival core_clk slow]
for {set delays 0} {$delays <= 16} {incr delays} {
  set arrivals {}
  foreach pin $raw_pins {
    set arrival [slow_tck_arrival $pin]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  set raw_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  utl::info FLW 943 [format "Raw tck branch: %d delay cells, mean %.3f ns over %d registers and latches, link_clk registers %.3f ns and core_clk %.3f ns at slow" \
    $delays $raw_mean [llength $arrivals] $link_mean $core_mean]
  if {$raw_mean >= $link_mean - 0.2} {
    break
  }
  set loads {}
  foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal] && ![string match u_*_clock_mux* [[$iterm getInst] getName]]} {
      lappend loads $iterm
    }
  }
  set cell [expr {$link_mean - 0.2 - $raw_mean > 0.45 ? "sg13g2_dlygate4sd3_1" : "sg13g2_buf_8"}]
  insert_buffer -buffer_cell $cell -buffer_name tck_delay -net_name tck_delayed \
    -load_pins [lmap iterm $loads {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
  set root_net [[lindex $loads 0] getNet]
  foreach iterm [$root_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set_dont_touch [[$iterm getInst] getName]
    }
  }
  estimate_parasitics -placement
}

# SCAN ORDER
source [file join [file dirname [info script]] .. scan_order.tcl]
scan_order_by_leaf
estimate_parasitics -placement

# REPAIR
repair_timing_helper
detailed_placement
check_placement
