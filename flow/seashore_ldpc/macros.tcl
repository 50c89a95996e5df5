set block [ord::get_db_block]
set core_box [$block getCoreArea]
set core_llx [ord::dbu_to_microns [$core_box xMin]]
set core_lly [ord::dbu_to_microns [$core_box yMin]]
set core_ury [ord::dbu_to_microns [$core_box yMax]]

proc snap {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}

proc macros_of {master_pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $master_pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc place_fixed {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
  puts "placed [$inst getName] at $x $y $orient"
}

# DECODER CORES
# u_core0 and u_core1 form the north row, mirrored so that their ports face
# the band, and u_core2 and u_core3 the south row. The west gap is as wide as
# the channel between the cores of a row, so the supply spines in both fall
# on one strap pitch.
set channel 40.0

set cores [macros_of ldpc_core]
if {[llength $cores] != 4} {
  error "expected four ldpc_core instances, found [llength $cores]"
}
set core_master [[lindex $cores 0] getMaster]
set core_width  [ord::dbu_to_microns [$core_master getWidth]]
set core_height [ord::dbu_to_microns [$core_master getHeight]]

set west_x  [snap [expr {$core_llx + $channel}] 0.48]
set east_x  [snap [expr {$west_x + $core_width + $channel}] 0.48]
set south_y [snap $core_lly 0.42]
set north_y [expr {floor(($core_ury - $core_height) / 0.42) * 0.42}]

foreach inst $cores {
  switch -glob [$inst getName] {
    *u_core0 { place_fixed $inst $west_x $north_y MX }
    *u_core1 { place_fixed $inst $east_x $north_y MX }
    *u_core2 { place_fixed $inst $west_x $south_y R0 }
    *u_core3 { place_fixed $inst $east_x $south_y R0 }
    default  { error "unexpected core instance [$inst getName]" }
  }
}

# STAGING SRAMS
# Both sit against the north side of the band, pins facing south into it,
# east of the port window of the west cores with room for the cells that
# serve that window.
set window_east 0
foreach mterm [$core_master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set window_east [expr {max($window_east, [[$mterm getBBox] xMax])}]
}
set window_east [ord::dbu_to_microns $window_east]
set window_clearance 140.0
set sram_gap 20.0

set srams [macros_of RM_IHPSG13_1P_512x32*]
set sram_height [ord::dbu_to_microns [[[lindex $srams 0] getMaster] getHeight]]
set sram_width  [ord::dbu_to_microns [[[lindex $srams 0] getMaster] getWidth]]
set sram_y [snap [expr {$north_y - $sram_gap - $sram_height}] 0.42]
set sram_x [snap [expr {$west_x + $window_east + $window_clearance}] 0.48]
foreach inst $srams {
  place_fixed $inst $sram_x $sram_y R0
  set sram_x [snap [expr {$sram_x + $sram_width + $sram_gap}] 0.48]
}
