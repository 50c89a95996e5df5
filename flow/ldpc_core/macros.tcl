set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

proc find_sram {block pattern} {
  foreach inst [$block getInsts] {
    if {[$inst isBlock] && [string match $pattern [$inst getName]]} {
      return $inst
    }
  }
  utl::error FLW 910 "No SRAM instance matches $pattern"
}

proc size_of {inst dbu} {
  set master [$inst getMaster]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

# The SRAMs' NWell reaches their outline, and the kit asks for 3.2 um of PWell
# between buried n-layer regions (NBL.c) and 1.8 um between NWells (NW.b1).
# Neighbours stand 5 um apart, which also covers place_macro's move onto the
# track grid.
set macro_gap 5.0

set post_lo [find_sram $block {*u_post_lo?u_macro}]
set post_hi [find_sram $block {*u_post_hi?u_macro}]
set msg [find_sram $block {*u_msg?u_macro}]
set ctrl [find_sram $block {*u_ctrl?u_macro}]

# SOUTH ROW
# Mirrored about x, so the pins on the bottom edge of the macro face the logic band.
lassign [size_of $post_lo $dbu] post_width post_height
place_macro -macro_name [$post_lo getName] -location [list $core_left $core_bottom] -orientation MX
place_macro -macro_name [$post_hi getName] -location [list [expr {$core_left + $post_width + $macro_gap}] $core_bottom] \
  -orientation MX

# NORTH ROW
# Pinned to the north-east corner, leaving the west end of the north edge to the logic and the ports.
lassign [size_of $ctrl $dbu] ctrl_width ctrl_height
lassign [size_of $msg $dbu] msg_width msg_height
set ctrl_left [expr {$core_right - $ctrl_width - $macro_gap}]
set msg_left [expr {$ctrl_left - $msg_width - $macro_gap}]
place_macro -macro_name [$ctrl getName] -location [list $ctrl_left [expr {$core_top - $ctrl_height}]] -orientation R0
place_macro -macro_name [$msg getName] -location [list $msg_left [expr {$core_top - $msg_height}]] -orientation R0

foreach inst [list $post_lo $post_hi $msg $ctrl] {
  $inst setPlacementStatus FIRM
}
