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

# Nets from a leaf up to the root through buffers and inverters, those of
# the leaf's polarity only, since the tree builder may use inverters.
proc tree_ancestors {leaf_net} {
  set nets {}
  set inverted 0
  set net $leaf_net
  while {$net ne "NULL"} {
    if {!$inverted} {
      lappend nets $net
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      break
    }
    set master [[[$driver getInst] getMaster] getName]
    if {![regexp {^sg13g2_(buf|inv)} $master]} {
      break
    }
    if {[string match sg13g2_inv* $master]} {
      set inverted [expr {!$inverted}]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $nets
}

# One buffer between a clock net and its loads, but for the instances that
# match keep; returns the new net.
proc delay_clock_net {net name {keep {}} {cell sg13g2_buf_8}} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match $keep [[$iterm getInst] getName]]} {
      lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  if {![llength $loads]} {
    utl::error FLW 936 "No load to delay on [$net getName]"
  }
  insert_buffer -buffer_cell $cell -buffer_name $name -net_name ${name}_net -load_pins $loads
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match $name* [[$iterm getInst] getName]]} {
      set driver [$iterm getInst]
    }
  }
  [$driver findITerm X] getNet
}
