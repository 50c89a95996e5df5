# The four cores and the band between their rows set the height. The band
# is as tall as the top's own cells need at the band's utilization, counting
# every flop at the area of its scan twin, next to the two staging SRAMs,
# and leaves a wiring channel under those SRAMs.
# East of the cores, the column holds the keep-out, which takes 6% of the die
# and is twice as tall as wide, so the die's width follows from the
# keep-out's width.
set channel     40.0
set margin      100.0
set band_utilization 0.45
set sram_halo   20.0
set keepout_share  0.06
set keepout_aspect 2.0
set keepout_gap    20.0
set stream_width   600.0

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# TAP RESET SYNCHRONIZER
# Nothing in the netlist reads the TAP's reset synchronizer until scan
# stitching gives its output to the chain ends, so it is held through the
# removal of dead logic that follows this step.
foreach inst [$block getInsts] {
  if {[string match u_tap_reset_sync.* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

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
    set sram_height $height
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

set core_left  [expr {ceil($margin / $site_width) * $site_width}]
set core_bottom [expr {ceil($margin / $row_height) * $row_height}]

set band_width  [expr {2 * ($core_width + $channel)}]
set band_height [expr {($cell_area / $band_utilization + $sram_area) / $band_width}]
set band_height [expr {ceil($band_height / $row_height) * $row_height}]

# The staging SRAMs hang 20 um below the north cores with their pins facing
# south, so the band under them carries the south cores' load channels and
# the SRAMs' own wiring. 72 um there overflowed global routing by 2,838
# tracks, where release 1.0's 87 um left 293.
set sram_channel 90.0
set band_height [expr {max($band_height, ceil(($sram_height + $sram_halo + $sram_channel) / $row_height) * $row_height)}]
set inner_height [expr {2 * $core_height + $band_height}]
set die_height [expr {$core_bottom + $inner_height + $margin}]

# KEEP-OUT WIDTH
# With the keep-out w wide and 2w tall from the east cores' edge plus the gap
# (x0) to the die's east edge: 2 w^2 = 0.06 (x0 + w) H.
set west_x [expr {round(($core_left + $channel) / $site_width) * $site_width}]
set east_x [expr {round(($west_x + $core_width + $channel) / $site_width) * $site_width}]
set keepout_left [expr {$east_x + $core_width + $keepout_gap}]
set share_height [expr {$keepout_share * $die_height}]
set keepout_width [expr {($share_height + sqrt($share_height * $share_height
  + 4.0 * $keepout_aspect * $share_height * $keepout_left)) / (2.0 * $keepout_aspect)}]
set inner_width [expr {ceil(($keepout_left + $keepout_width - $core_left - $margin) / $site_width) * $site_width}]
set die_width  [expr {$core_left + $inner_width + $margin}]
set east_width [expr {$core_left + $inner_width - $keepout_left + $keepout_gap}]
if {$east_width < $keepout_gap + $stream_width} {
  utl::error FLW 912 [format "East column of %.2f um cannot hold the north stream region" $east_width]
}

utl::info FLW 911 [format "Cells %.0f um2, SRAMs with halo %.0f um2, band %.2f um, east column %.2f um, die %.2f x %.2f um" \
  $cell_area $sram_area $band_height $east_width $die_width $die_height]

set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $core_left $core_bottom \
  [expr {$core_left + $inner_width}] [expr {$core_bottom + $inner_height}]]
