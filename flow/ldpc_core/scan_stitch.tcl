set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set band_height 40.0
set chain_count 2

proc location_of {inst dbu} {
  set box [$inst getBBox]
  list [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}] [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
}

proc split_at_median_x {flops} {
  set sorted [lsort -real -index 0 $flops]
  set half [expr {[llength $sorted] / 2}]
  list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]
}

# Rows of flops in bands of equal height, alternating direction from band to band.
proc serpentine {flops band_height southward} {
  set keyed {}
  foreach flop $flops {
    lassign $flop x y
    set band [expr {int(floor($y / $band_height))}]
    set order [expr {$southward ? -$band : $band}]
    set along [expr {$order % 2 == 0 ? $x : -$x}]
    lappend keyed [list $order $along $flop]
  }
  lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lindex $entry 2
  }
}

proc place_buffer {block db name x y dbu} {
  set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] $name]
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Cells that only held a port constant (tie cells and the buffers after them) go with the old net.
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

# SCAN FLOPS
set flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    lappend flops [list {*}[location_of $inst $dbu] $inst]
  }
}

# CHAIN ORDER
# Each chain takes one half of the core. It runs south through the western part
# of its half and back north through the eastern part, so both ends lie near
# the ports on the north edge.
lassign [split_at_median_x $flops] west east
set chains {}
foreach half [list $west $east] {
  lassign [split_at_median_x $half] outward homeward
  lappend chains [concat [serpentine $outward $band_height 1] [serpentine $homeward $band_height 0]]
}

# STITCHING
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set flops [lindex $chains $chain]

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set port_net [$scan_in getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $port_net
  }
  foreach iterm [$port_net getITerms] {
    utl::error FLW 920 "scan_in\[$chain\] already drives [[$iterm getInst] getName]"
  }
  lassign [location_of [lindex $flops 0 2] $dbu] x y
  set buffer [place_buffer $block $db "scan_in_${chain}_buffer" $x $y $dbu]
  [$buffer findITerm A] connect $port_net
  set previous [odb::dbNet_create $block "scan_in_${chain}_buffered"]
  [$buffer findITerm X] connect $previous

  foreach flop $flops {
    set inst [lindex $flop 2]
    set shift_in [$inst findITerm SCD]
    $shift_in disconnect
    $shift_in connect $previous
    set previous [[$inst findITerm Q] getNet]
  }

  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$scan_out getNet]
  $scan_out disconnect
  if {$old_net ne "NULL"} {
    remove_dead_driver $old_net
  }
  lassign [location_of [lindex $flops end 2] $dbu] x y
  set buffer [place_buffer $block $db "scan_out_${chain}_buffer" $x $y $dbu]
  [$buffer findITerm A] connect $previous
  set port_net [odb::dbNet_create $block "scan_out_${chain}_port"]
  [$buffer findITerm X] connect $port_net
  $scan_out connect $port_net
  utl::info FLW 904 "Scan chain $chain: [llength $flops] flops"
}
global_connect

# PORT BUFFERS
# Kept from later repair, which removed one of them once and left scan_in[1]
# on a flop's scan input with no buffer at the port.
for {set chain 0} {$chain < $chain_count} {incr chain} {
  foreach end {in out} {
    [$block findInst scan_${end}_${chain}_buffer] setDoNotTouch 1
  }
}
