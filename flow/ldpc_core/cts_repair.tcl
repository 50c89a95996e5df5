# CONSTRAINTS AFTER THE TREE
# Port budgets count from the registers' mean clock arrival, which exists only
# now, so the constraints are read again before any repair.
set ::clock_tree_built 1
read_sdc $::env(REPAIR_SDC_FILE)
estimate_parasitics -placement

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc clock_arrival {pin_name corner} {
  with_output_to_variable report [list report_arrival -scene $corner -digits 4 [get_pins $pin_name]]
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $report -> early late]} {
    utl::error FLW 930 "No rising core_clk arrival at $pin_name"
  }
  expr {($early + $late) / 2}
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# A tree buffer left without loads goes, and so does its net.
proc remove_unloaded_buffer {net} {
  set driver [net_driver $net]
  if {$driver eq "" || [llength [$net getITerms]] > 1 || [$net getBTerms] ne ""} {
    return
  }
  set inst [$driver getInst]
  set input_net [[$inst findITerm A] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  remove_unloaded_buffer $input_net
}

proc pin_location {object} {
  if {[catch {$object getAvgXY} location]} {
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  lrange $location 1 2
}

# The pin of a net nearest to a point, where a branch can leave it.
proc nearest_pin {net x y} {
  set best ""
  set best_distance 1e18
  foreach object [concat [$net getITerms] [$net getBTerms]] {
    lassign [pin_location $object] pin_x pin_y
    set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
    if {$distance < $best_distance} {
      set best [list $pin_x $pin_y]
      set best_distance $distance
    }
  }
  return $best
}

# Buffers from a tree net to a load, at most spacing apart, first along x and
# then along y, so that a branch to an SRAM pin stays over the logic band.
proc add_branch {block master name net from to spacing} {
  lassign $from from_x from_y
  lassign $to to_x to_y
  set along_x [expr {abs($to_x - $from_x)}]
  set length [expr {$along_x + abs($to_y - $from_y)}]
  set count [expr {int(ceil(double($length) / $spacing)) + 1}]
  set buffers {}
  set input_net $net
  for {set index 0} {$index < $count} {incr index} {
    set distance [expr {$count > 1 ? double($length) * $index / ($count - 1) : 0}]
    if {$distance <= $along_x} {
      set x [expr {$from_x + ($to_x > $from_x ? 1 : -1) * $distance}]
      set y $from_y
    } else {
      set x $to_x
      set y [expr {$from_y + ($to_y > $from_y ? 1 : -1) * ($distance - $along_x)}]
    }
    set buffer [odb::dbInst_create $block $master ${name}_buffer_$index]
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $input_net
    set input_net [odb::dbNet_create $block ${name}_$index]
    $input_net setSigType CLOCK
    [$buffer findITerm X] connect $input_net
    lappend buffers $buffer
  }
  list $buffers $input_net
}

proc remove_branch {buffers} {
  foreach buffer $buffers {
    set output [[$buffer findITerm X] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
  }
}

# EARLY SRAM CLOCKS
# Hold into the SRAM inputs is worst at slow (about 1 ns of hold time), and
# the SRAM reads bind the period, so each SRAM is clocked ahead of the
# registers by the lead that its macro is given in sram_clock_lead.tcl. The
# macros and their clock pins are found by query. The clock pins get a
# buffered branch of their own, which leaves the tree at the net, from the
# SRAM's old leaf up to the root, that brings them nearest that time at slow.
source [file join $::env(DESIGN_HOME) ldpc_core sram_clock_lead.tcl]
set branch_spacing [expr {600 * $dbu}]
set branch_master [$db findMaster sg13g2_buf_8]
set register_arrival [mean_clock_arrival core_clk slow]
utl::info FLW 931 [format "Registers' mean clock arrival at slow %.3f ns" $register_arrival]

# Clock pins of a macro, from its Liberty; the register clock first.
proc macro_clock_pins {master} {
  set register {}
  set other {}
  foreach lib_pin [get_lib_pins -quiet -of_objects [get_lib_cells -quiet */$master] -filter is_clock==1] {
    if {[get_property $lib_pin is_register_clock]} {
      lappend register [get_name $lib_pin]
    } else {
      lappend other [get_name $lib_pin]
    }
  }
  concat [lsort -unique $register] [lsort -unique $other]
}

set srams [lsearch -all -inline -glob [lmap inst [$block getInsts] {
  expr {[$inst isBlock] ? [$inst getName] : ""}
}] ?*]
foreach name $srams {
  set inst [$block findInst $name]
  set master [[$inst getMaster] getName]
  if {![dict exists $sram_clock_lead $master]} {
    utl::error FLW 933 "No clock lead for $name ($master) in sram_clock_lead.tcl"
  }
  set target [expr {$register_arrival - [dict get $sram_clock_lead $master]}]
  set clock_pins [macro_clock_pins $master]
  if {![llength $clock_pins]} {
    utl::error FLW 934 "No clock pin found on $name ($master)"
  }
  set reference [lindex $clock_pins 0]
  set clock_pin [$inst findITerm $reference]
  set leaf_net [$clock_pin getNet]
  set before [clock_arrival $name/$reference slow]
  set pin_xy [pin_location $clock_pin]

  set tree_nets {}
  set net $leaf_net
  while {$net ne "NULL"} {
    lappend tree_nets $net
    set driver [net_driver $net]
    if {$driver eq ""} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }

  foreach pin $clock_pins {
    [$inst findITerm $pin] disconnect
  }
  set best ""
  set best_error 1e9
  foreach net $tree_nets {
    lassign [add_branch $block $branch_master [string map {. _} $name]_clock $net [nearest_pin $net {*}$pin_xy] $pin_xy \
      $branch_spacing] buffers sram_net
    foreach pin $clock_pins {
      [$inst findITerm $pin] connect $sram_net
    }
    estimate_parasitics -placement
    set error [expr {abs([clock_arrival $name/$reference slow] - $target)}]
    if {$error < $best_error} {
      set best $net
      set best_error $error
    }
    foreach pin $clock_pins {
      [$inst findITerm $pin] disconnect
    }
    remove_branch $buffers
  }
  lassign [add_branch $block $branch_master [string map {. _} $name]_clock $best [nearest_pin $best {*}$pin_xy] $pin_xy \
    $branch_spacing] buffers sram_net
  foreach pin $clock_pins {
    [$inst findITerm $pin] connect $sram_net
  }
  remove_unloaded_buffer $leaf_net
  estimate_parasitics -placement
  set after [clock_arrival $name/$reference slow]
  utl::info FLW 932 [format "%s (%s, pins %s) clock from %s over %d buffers: %.3f ns before, %.3f ns now at slow, lead %.3f ns (planned %s)" \
    $name $master [join $clock_pins ,] [$best getName] [llength $buffers] $before $after \
    [expr {$register_arrival - $after}] [dict get $sram_clock_lead $master]]
}
detailed_placement

# REPAIR
# Both corners are loaded, so hold is repaired at slow and fast together.
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
