# FUSE BANK KEEP-OUT
# The south-east corner is reserved for the chip's OTP fuse bank and its
# programming clamp. Nothing but TopMetal2 may be drawn there, so it gets a
# placement blockage and routing obstructions on every layer up to TopMetal1.
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set die   [$block getDieArea]
set die_width  [expr {[$die xMax] - [$die xMin]}]
set die_height [expr {[$die yMax] - [$die yMin]}]

set keepout_share 0.06
set keepout_gap [ord::microns_to_dbu 20.0]

set east_edge [$die xMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ldpc_core"} {
    set east_edge [expr {max($east_edge, [[$inst getBBox] xMax])}]
  }
}
set keepout_llx [expr {$east_edge + $keepout_gap}]
set keepout_width [expr {[$die xMax] - $keepout_llx}]

# The height is rounded up to a whole micron, because the grid's line ends
# stop at the guard band and must lie on the manufacturing grid.
set micron [ord::microns_to_dbu 1.0]
set keepout_height [expr {$micron * int(ceil($keepout_share * $die_width * $die_height / $keepout_width / $micron))}]
set keepout_ury [expr {[$die yMin] + $keepout_height}]
if {$keepout_height <= $keepout_width || $keepout_height > 2 * $keepout_width} {
  utl::error FLW 913 [format "Keep-out of %.2f x %.2f um is not taller than wide within 2:1" \
    [ord::dbu_to_microns $keepout_width] [ord::dbu_to_microns $keepout_height]]
}

# The obstructions reach 5 um past the blockage, so that the grid's line
# ends stop short of the fuse bank's edge rather than on it.
set guard [ord::microns_to_dbu 5.0]
odb::dbBlockage_create $block $keepout_llx [$die yMin] [$die xMax] $keepout_ury
foreach layer_name {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  odb::dbObstruction_create $block [$tech findLayer $layer_name] \
    [expr {$keepout_llx - $guard}] [$die yMin] [$die xMax] [expr {$keepout_ury + $guard}]
}
puts [format "keep-out %.2f %.2f %.2f %.2f um, %.1f%% of the die" \
  [ord::dbu_to_microns $keepout_llx] [ord::dbu_to_microns [$die yMin]] \
  [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns $keepout_ury] \
  [expr {100.0 * $keepout_width * $keepout_height / $die_width / $die_height}]]

# CORE CHANNELS
# The channels between the two cores of a row stay free of cells.
set cores {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ldpc_core"} {
    lappend cores [$inst getBBox]
  }
}
foreach west $cores {
  foreach east $cores {
    if {[$west yMin] == [$east yMin] && [$west xMax] < [$east xMin]} {
      odb::dbBlockage_create $block [$west xMax] [$west yMin] [$east xMin] [$west yMax]
    }
  }
}
