# The four cores and the band between their rows set the outline. The band
# is as tall as the top's own cells need at the band's utilization, counting
# every flop at the area of its scan twin, next to the two staging SRAMs.
# The east column then makes the die square.
set channel     40.0
set margin      100.0
set band_utilization 0.45
set sram_halo   20.0
set east_minimum 300.0

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# AREA OF THE NETLIST
set cell_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set scan_twin [$db findMaster [regsub {^sg13g2_df} [$master getName] sg13g2_sdf]]
  if {$scan_twin ne "NULL" && [$scan_twin getName] ne [$master getName]} {
    set master $scan_twin
  }
  set width  [expr {double([$master getWidth]) / $dbu}]
  set height [expr {double([$master getHeight]) / $dbu}]
  if {[$master getName] eq "ldpc_core"} {
    set core_width $width
    set core_height $height
  } elseif {[$master isBlock]} {
    set sram_area [expr {$sram_area + ($width + $sram_halo) * ($height + $sram_halo)}]
  } else {
    set cell_area [expr {$cell_area + $width * $height}]
  }
}

# OUTLINE
foreach lib [$db getLibs] {
  set found [$lib findSite $::env(PLACE_SITE)]
  if {$found ne "NULL"} {
    set site $found
  }
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]

set band_width  [expr {2 * ($core_width + $channel)}]
set band_height [expr {($cell_area / $band_utilization + $sram_area) / $band_width}]
set band_height [expr {ceil($band_height / $row_height) * $row_height}]
set inner_height [expr {2 * $core_height + $band_height}]
set east_width  [expr {max($east_minimum, $inner_height - $band_width)}]
set inner_width [expr {ceil(($band_width + $east_width) / $site_width) * $site_width}]

set core_left  [expr {ceil($margin / $site_width) * $site_width}]
set core_bottom [expr {ceil($margin / $row_height) * $row_height}]
set die_width  [expr {$core_left + $inner_width + $margin}]
set die_height [expr {$core_bottom + $inner_height + $margin}]

utl::info FLW 911 [format "Cells %.0f um2, SRAMs with halo %.0f um2, band %.2f um, east column %.2f um, die %.2f x %.2f um" \
  $cell_area $sram_area $band_height $east_width $die_width $die_height]

set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $core_left $core_bottom \
  [expr {$core_left + $inner_width}] [expr {$core_bottom + $inner_height}]]
