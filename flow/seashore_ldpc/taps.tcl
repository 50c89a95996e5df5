# RING BRIDGES
# The straps end at their last via and the ring is on TopMetal2 alone. The
# inner (VSS) ring's straps are joined to its west and east sides by
# TopMetal2 pieces. The outer (VDD) ring's straps reach its west side on
# TopMetal1 jumpers that pass under the inner ring and run into the west
# spine. Its east side is fed along the ring only, because the east column's
# straps end in VSS and the fuse bank keep-out allows nothing below
# TopMetal2; no tap sits on it.
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set tm1 [$tech findLayer TopMetal1]
set tm2 [$tech findLayer TopMetal2]

proc net_boxes {net_name layer shape} {
  set boxes {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $layer && [$box getWireShapeType] eq $shape} {
        lappend boxes $box
      }
    }
  }
  return $boxes
}

proc ring_sides {net_name layer} {
  set sides [dict create]
  foreach box [net_boxes $net_name $layer RING] {
    set coordinates [dict create xMin [$box xMin] yMin [$box yMin] xMax [$box xMax] yMax [$box yMax]]
    if {[$box getDX] > [$box getDY]} {
      set side [expr {[$box yMin] < [[[ord::get_db_block] getDieArea] yCenter] ? "south" : "north"}]
    } else {
      set side [expr {[$box xMin] < [[[ord::get_db_block] getDieArea] xCenter] ? "west" : "east"}]
    }
    dict set sides $side $coordinates
  }
  return $sides
}

set rings [dict create VDD [ring_sides VDD $tm2] VSS [ring_sides VSS $tm2]]
if {[dict get $rings VDD west xMin] > [dict get $rings VSS west xMin]} {
  error "the VDD ring must be the outer one"
}

set jumper_via ""
foreach via [$block getVias] {
  if {[string match via6_7_8000_20000_* [$via getName]]} {
    set jumper_via $via
  }
}
if {$jumper_via eq ""} {
  error "no 8 x 20 um TopMetal1 to TopMetal2 via in the grid to copy for the jumpers"
}
set via_half [expr {[ord::microns_to_dbu 8.0] / 2}]

set vss_wire [lindex [[$block findNet VSS] getSWires] 0]
set west [dict get $rings VSS west]
set east [dict get $rings VSS east]
set bridges 0
foreach strap [net_boxes VSS $tm2 STRIPE] {
  odb::dbSBox_create $vss_wire $tm2 [dict get $west xMax] [$strap yMin] [$strap xMin] [$strap yMax] STRIPE
  odb::dbSBox_create $vss_wire $tm2 [$strap xMax] [$strap yMin] [dict get $east xMin] [$strap yMax] STRIPE
  incr bridges 2
}

set vdd_wire [lindex [[$block findNet VDD] getSWires] 0]
set west [dict get $rings VDD west]
set ring_x [expr {([dict get $west xMin] + [dict get $west xMax]) / 2}]
set jumpers 0
foreach strap [net_boxes VDD $tm2 STRIPE] {
  set center_y [expr {([$strap yMin] + [$strap yMax]) / 2}]
  odb::dbSBox_create $vdd_wire $tm1 [expr {$ring_x - $via_half}] [$strap yMin] \
    [expr {[$strap xMin] + 2 * $via_half}] [$strap yMax] STRIPE
  odb::dbSBox_create $vdd_wire $jumper_via $ring_x $center_y STRIPE
  incr jumpers
}
utl::info FLW 921 "$bridges TopMetal2 bridges on VSS, $jumpers TopMetal1 jumpers on VDD"

# SUPPLY TAPS
# Each net enters at five points of its ring: at 1/4 and 3/4 of the north
# side, at 1/8 and 3/8 of the south side and at 1/2 of the west side. The
# two nets' taps sit side by side, at positions taken along the outer ring.
set tap_size [ord::microns_to_dbu 30.0]
set outer_ring [dict get $rings VDD]
set ring_left   [expr {([dict get $outer_ring west xMin] + [dict get $outer_ring west xMax]) / 2}]
set ring_right  [expr {([dict get $outer_ring east xMin] + [dict get $outer_ring east xMax]) / 2}]
set ring_bottom [expr {([dict get $outer_ring south yMin] + [dict get $outer_ring south yMax]) / 2}]
set ring_top    [expr {([dict get $outer_ring north yMin] + [dict get $outer_ring north yMax]) / 2}]
set ring_width  [expr {$ring_right - $ring_left}]
set ring_height [expr {$ring_top - $ring_bottom}]

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set sides [dict get $rings $net_name]
  set north_y [expr {([dict get $sides north yMin] + [dict get $sides north yMax]) / 2}]
  set south_y [expr {([dict get $sides south yMin] + [dict get $sides south yMax]) / 2}]
  set west_x  [expr {([dict get $sides west xMin] + [dict get $sides west xMax]) / 2}]
  set taps [list \
    north_1 [expr {$ring_left + $ring_width / 4}] $north_y \
    north_2 [expr {$ring_left + 3 * $ring_width / 4}] $north_y \
    south_1 [expr {$ring_left + $ring_width / 8}] $south_y \
    south_2 [expr {$ring_left + 3 * $ring_width / 8}] $south_y \
    west    $west_x [expr {$ring_bottom + $ring_height / 2}]]
  set bterm [odb::dbBTerm_create $net $net_name]
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  $net setSpecial
  foreach {name x y} $taps {
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $tm2 [expr {$x - $tap_size / 2}] [expr {$y - $tap_size / 2}] \
      [expr {$x + $tap_size / 2}] [expr {$y + $tap_size / 2}]
    $pin setPlacementStatus FIRM
    utl::info FLW 922 [format "tap %s %s at %.2f %.2f um on TopMetal2" $net_name $name \
      [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
}
