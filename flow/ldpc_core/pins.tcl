set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_top [expr {double([$die yMax]) / $dbu}]
set core [$block getCoreArea]

# PIN WINDOW
# The west end of the north edge, where the logic band reaches the edge. It
# ends at 408.50 um, 10 um short of where u_msg stood in the 1,640 um wide
# outline of release 1.0, so every port keeps its place and the top's wiring
# to it stays as it was. u_msg now stands further east.
set window_left [expr {double([$core xMin]) / $dbu + 10.0}]
set window_right 408.50
foreach inst [$block getInsts] {
  if {[$inst isBlock] && [string match {*u_msg?u_macro} [$inst getName]]} {
    set msg_left [expr {double([[$inst getBBox] xMin]) / $dbu}]
    if {$msg_left - 10.0 < $window_right} {
      utl::error FLW 904 [format "u_msg at %.2f um reaches into the pin window" $msg_left]
    }
  }
}

# PIN ORDER
# West to east: load channel, test, result channel, with the clock in the middle.
set ports {}
foreach pattern {ld_* core_rst_n scan_* test_mode bist_* rs_* *} {
  set group {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name] && [$bterm getSigType] eq "SIGNAL"
        && $name ne "core_clk" && $name ni $ports} {
      lappend group $name
    }
  }
  lappend ports {*}[lsort -dictionary $group]
}
set ports [linsert $ports [expr {[llength $ports] / 2}] core_clk]

# PLACEMENT
# An even pitch on the Metal4 tracks, with the row centred in the window.
set track_pitch 0.48
set pin_pitch [expr {($window_right - $window_left) / [llength $ports]}]
set pin_pitch [expr {floor($pin_pitch / $track_pitch) * $track_pitch}]
set window_middle [expr {($window_left + $window_right) / 2}]
set first_x [expr {$window_middle - $pin_pitch * ([llength $ports] - 1) / 2.0}]
set first_x [expr {round($first_x / $track_pitch) * $track_pitch}]
set pin_x $first_x
foreach name $ports {
  place_pin -pin_name $name -layer Metal4 -location [list $pin_x $die_top] -force_to_die_boundary
  set pin_x [expr {$pin_x + $pin_pitch}]
}
utl::info FLW 903 [format "Placed %d ports between x = %.2f and %.2f um, core_clk at %.2f um" \
  [llength $ports] $first_x [expr {$pin_x - $pin_pitch}] \
  [expr {$first_x + $pin_pitch * [lsearch $ports core_clk]}]]
