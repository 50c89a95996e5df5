# CONSTRAINTS AFTER THE TREE
# Port budgets count from the registers' mean clock arrival, which exists only
# now, so the constraints are read again before any repair.
set ::clock_tree_built 1
read_sdc $::env(REPAIR_SDC_FILE)
estimate_parasitics -placement

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
source [file join [file dirname [info script]] .. clock_branch.tcl]

# EARLY SRAM CLOCKS
# Hold into the SRAM inputs is worst at slow (about 1 ns of hold time), and
# the SRAM reads bind the period, so each SRAM is clocked ahead of the
# registers by at least the lead that its macro is given in
# sram_clock_lead.tcl. The macros and their clock pins are found by query.
# The clock pins get a buffered branch of their own, which leaves the tree at
# the net, from the SRAM's old leaf up to the root, that brings them latest
# within that lead at slow, or nearest it where no net reaches it.
source [file join $::env(DESIGN_HOME) ldpc_core sram_clock_lead.tcl]
set branch_spacing [expr {800 * $dbu}]
set branch_master [$db findMaster sg13g2_buf_16]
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

  set tree_nets [tree_ancestors $leaf_net]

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
    set arrival [clock_arrival $name/$reference slow]
    set error [expr {$arrival <= $target ? $target - $arrival : 1000 + $arrival - $target}]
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

# SCAN ORDER
source [file join [file dirname [info script]] .. scan_order.tcl]
scan_order_by_leaf
estimate_parasitics -placement

# REPAIR
# Both corners are loaded, so hold is repaired at slow and fast together.
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
