set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# AREA OF THE NETLIST
# Flops count at the area of their scan twins, which replace them after the floorplan.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set scan_twin [$db findMaster [regsub {^sg13g2_df} [$master getName] sg13g2_sdf]]
  if {$scan_twin ne "NULL"} {
    set master $scan_twin
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# OUTLINE
# The die of release 1.1, kept from release 1.3 on (doc/plan.rst, sections
# Outline of release 1.1 and Release 1.3): the top's outline, keep-out and
# supply taps follow from it, and one more row would take the core over the
# locked die area. The south row of posterior SRAMs needs 1,640 um; the 178
# sites added to it make the core wide and short enough for the top to come
# out near-square beside a keep-out twice as tall as wide. The netlist must
# fit at the planned starting utilization: over CORE_UTILIZATION_MAX the
# floorplan stops, and the area is recovered in synthesis.
set die_width 1725.44
set die_height 1950.48
foreach lib [$db getLibs] {
  set found [$lib findSite $::env(PLACE_SITE)]
  if {$found ne "NULL"} {
    set site $found
  }
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]
set margin_x [expr {ceil($::env(CORE_MARGIN) / $site_width) * $site_width}]
set margin_y [expr {ceil($::env(CORE_MARGIN) / $row_height) * $row_height}]
set core_width [expr {floor(($die_width - 2 * $margin_x) / $site_width) * $site_width}]
set core_height [expr {floor(($die_height - 2 * $margin_y) / $row_height + 1e-6) * $row_height}]
if {abs($core_height + 2 * $margin_y - $die_height) > 0.001} {
  utl::error FLW 902 [format "Die height %.2f um is not a whole number of %.2f um rows plus the margins" $die_height $row_height]
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]

utl::info FLW 901 [format "Cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um, starting utilization %.2f%% (planned %s%%, at most %s%%)" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height $utilization \
  $::env(CORE_UTILIZATION) $::env(CORE_UTILIZATION_MAX)]
if {$utilization > $::env(CORE_UTILIZATION_MAX)} {
  utl::error FLW 903 [format "Starting utilization %.2f%% is over %s%%: recover area in synthesis" $utilization $::env(CORE_UTILIZATION_MAX)]
}

# initialize_floorplan takes a utilization or an outline, not both.
unset ::env(CORE_UTILIZATION)
set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
