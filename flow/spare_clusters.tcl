set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Clock port behind a net, through buffers, inverters, clock gates and the
# functional input of a clock mux, as {port gated}.
proc spare_clock_source {net} {
  set gated 0
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $gated]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return {}
    }
    switch -glob [[$driver getMaster] getName] {
      sg13g2_mux2* {
        set net [[$driver findITerm A0] getNet]
      }
      sg13g2_slgcp* - sg13g2_lgcp* {
        set gated 1
        set net [[$driver findITerm CLK] getNet]
      }
      sg13g2_buf* - sg13g2_inv* {
        set net [[$driver findITerm A] getNet]
      }
      default {
        return {}
      }
    }
  }
  return {}
}

proc spare_block_area {left bottom right top} {
  foreach y $::spare_levels {
    if {$y + $::spare_row_height <= $bottom || $y >= $top} {
      continue
    }
    lappend ::spare_blocked($y) [list $left $right]
  }
}

# Row spans of a cluster whose first row is level k and which starts at x or
# the next site after it, as {x y orient} a row, or {} where it does not fit.
proc spare_fit {x k} {
  set spans {}
  set first_y [lindex $::spare_levels $k]
  for {set row 0} {$row < $::spare_rows} {incr row} {
    set y [lindex $::spare_levels [expr {$k + $row}]]
    if {$y eq "" || $y != $first_y + $row * $::spare_row_height} {
      return {}
    }
    set span {}
    foreach piece $::spare_pieces($y) {
      lassign $piece left right origin step orient
      set start [expr {$origin + int(ceil(double($x - $origin) / $step)) * $step}]
      if {$start >= $left && $start + $::spare_width <= $right} {
        set span [list $start $y $orient]
        break
      }
    }
    if {$span eq ""} {
      return {}
    }
    set start [lindex $span 0]
    foreach blocked $::spare_blocked($y) {
      if {$start < [lindex $blocked 1] && $start + $::spare_width > [lindex $blocked 0]} {
        return {}
      }
    }
    lappend spans $span
  }
  return $spans
}

# Cell area in the bins under a footprint and one bin around it.
proc spare_crowding {left bottom right top} {
  set bin $::spare_bin
  set sum 0.0
  for {set i [expr {int(floor(double($left) / $bin)) - 1}]} {$i <= int(floor(double($right) / $bin)) + 1} {incr i} {
    for {set j [expr {int(floor(double($bottom) / $bin)) - 1}]} {$j <= int(floor(double($top) / $bin)) + 1} {incr j} {
      if {[info exists ::spare_area($i,$j)]} {
        set sum [expr {$sum + $::spare_area($i,$j)}]
      }
    }
  }
  return $sum
}

# The least crowded legal footprint whose centre lies within the window
# around the target, the nearer one of two equal, or with crowded 0 the
# nearest; {} where none fits.
proc spare_search {target_x target_y window crowded} {
  set height [expr {$::spare_rows * $::spare_row_height}]
  set left_goal [expr {int($target_x) - $::spare_width / 2}]
  set bottom_goal [expr {int($target_y) - $height / 2}]
  set best {}
  for {set k 0} {$k < [llength $::spare_levels]} {incr k} {
    set y [lindex $::spare_levels $k]
    if {abs($y - $bottom_goal) > $window} {
      continue
    }
    for {set x [expr {$left_goal - $window}]} {$x <= $left_goal + $window} {incr x $::spare_step} {
      set spans [spare_fit $x $k]
      if {$spans eq ""} {
        continue
      }
      set left [lindex $spans 0 0]
      set crowding 0.0
      if {$crowded} {
        set crowding [spare_crowding $left $y [expr {$left + $::spare_width}] [expr {$y + $height}]]
      }
      set distance [expr {hypot($left + $::spare_width / 2 - $target_x, $y + $height / 2 - $target_y)}]
      if {$best eq "" || $crowding < [lindex $best 0] || ($crowding == [lindex $best 0] && $distance < [lindex $best 1])} {
        set best [list $crowding $distance $spans]
      }
    }
  }
  return [lindex $best 2]
}

# Where the window holds no legal footprint, the nearest one within twice
# the reach.
proc spare_site {target_x target_y} {
  set spans [spare_search $target_x $target_y $::spare_window_dbu 1]
  for {set window [expr {2 * $::spare_window_dbu}]} {$spans eq "" && $window <= 2 * $::spare_reach_dbu} {set window [expr {2 * $window}]} {
    set spans [spare_search $target_x $target_y $window 0]
  }
  return $spans
}

proc spare_take {spans} {
  foreach span $spans {
    lassign $span left y
    lappend ::spare_blocked($y) [list $left [expr {$left + $::spare_width}]]
  }
  lappend ::spare_clusters $spans
  lassign [lindex $spans 0] left bottom
  set centre_x [expr {$left + $::spare_width / 2}]
  set centre_y [expr {$bottom + $::spare_rows * $::spare_row_height / 2}]
  set count [llength $::spare_point_x]
  for {set i 0} {$i < $count} {incr i} {
    set distance [expr {hypot([lindex $::spare_point_x $i] - $centre_x, [lindex $::spare_point_y $i] - $centre_y)}]
    if {$distance < [lindex $::spare_nearest $i]} {
      lset ::spare_nearest $i $distance
    }
  }
}

# Nearest point of a triangular grid, whose rows of points at the pitch are
# shifted by half the pitch from row to row and sqrt(3)/2 pitches apart, as
# {key x y}. It covers the cells with about a quarter fewer points than a
# square grid.
proc spare_grid_point {x y offset_x offset_y} {
  set pitch $::spare_pitch
  set row_pitch [expr {$pitch * sqrt(3) / 2}]
  set origin_x [expr {$::spare_grid_left - $offset_x}]
  set origin_y [expr {$::spare_grid_bottom - $offset_y}]
  set first_row [expr {int(floor(($y - $origin_y) / $row_pitch))}]
  set best {}
  foreach row [list $first_row [expr {$first_row + 1}]] {
    set shift [expr {$row % 2 ? $pitch / 2.0 : 0.0}]
    set column [expr {int(round(($x - $origin_x - $shift) / $pitch))}]
    set point_x [expr {$origin_x + $shift + $column * $pitch}]
    set point_y [expr {$origin_y + $row * $row_pitch}]
    set distance [expr {hypot($x - $point_x, $y - $point_y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $column,$row $point_x $point_y]
    }
  }
  lrange $best 1 end
}

# CLUSTER CONTENTS
# Each tie cell drives at most the library's fanout limit, because the tie
# nets are dont_touch and repair leaves them as they are.
set spare_tie_fanout 8
set cluster_cells {}
set gate_inputs 0
set flops_per_cluster 0
foreach {name count} $spare_mix {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 968 "Spare cell $name is not in the library"
  }
  set flop [expr {[$master findMTerm SCD] ne "NULL"}]
  set inputs {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
      lappend inputs [$mterm getName]
    }
  }
  for {set n 0} {$n < $count} {incr n} {
    lappend cluster_cells [list $name [regsub {^sg13g2_} $name ""]_$n $flop $inputs]
    if {$flop} {
      incr flops_per_cluster
    } else {
      incr gate_inputs [llength $inputs]
    }
  }
}
set low_ties [expr {($gate_inputs + $flops_per_cluster + $spare_tie_fanout - 1) / $spare_tie_fanout}]
set high_ties [expr {($flops_per_cluster + $spare_tie_fanout - 1) / $spare_tie_fanout}]
for {set n 0} {$n < $low_ties} {incr n} {
  lappend cluster_cells [list sg13g2_tielo tielo_$n 0 {}]
}
for {set n 0} {$n < $high_ties} {incr n} {
  lappend cluster_cells [list sg13g2_tiehi tiehi_$n 0 {}]
}

# ROWS
set ::spare_levels {}
array unset ::spare_pieces
array unset ::spare_blocked
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  set ::spare_row_height [expr {[$box yMax] - $y}]
  lappend ::spare_pieces($y) [list [$box xMin] [$box xMax] [lindex [$row getOrigin] 0] [$row getSpacing] [$row getOrient]]
  set ::spare_blocked($y) {}
}
set ::spare_levels [lsort -integer [array names ::spare_pieces]]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# FOOTPRINT
# The cells fill a few whole rows, widest first, in the narrowest width that
# holds them.
set ::spare_rows 3
set total 0
set widest 0
foreach cell $cluster_cells {
  set width [[$db findMaster [lindex $cell 0]] getWidth]
  incr total $width
  set widest [expr {max($widest, $width)}]
}
set ::spare_width [expr {max($widest, int(ceil(double($total) / $::spare_rows / $site_width)) * $site_width)}]
set by_width [lsort -integer -decreasing -index 1 [lmap cell $cluster_cells {
  list $cell [[$db findMaster [lindex $cell 0]] getWidth]
}]]
while 1 {
  set fill [lrepeat $::spare_rows 0]
  set layout {}
  set packed 1
  foreach entry $by_width {
    lassign $entry cell width
    set placed 0
    for {set row 0} {$row < $::spare_rows} {incr row} {
      if {[lindex $fill $row] + $width <= $::spare_width} {
        lappend layout [list $cell $row [lindex $fill $row]]
        lset fill $row [expr {[lindex $fill $row] + $width}]
        set placed 1
        break
      }
    }
    if {!$placed} {
      set packed 0
      break
    }
  }
  if {$packed} {
    break
  }
  incr ::spare_width $site_width
}
set ::spare_step [expr {5 * $site_width}]

# OBSTACLES
# Macros with their halos, placement blockages and fixed cells.
set halo_x 0
set halo_y 0
if {[info exists ::env(MACRO_PLACE_HALO)]} {
  lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
}
if {![info exists ::spare_sram_clearance]} {
  set ::spare_sram_clearance 0
}
set ::spare_sram_clearance [ord::microns_to_dbu $::spare_sram_clearance]
set halo_x [ord::microns_to_dbu $halo_x]
set halo_y [ord::microns_to_dbu $halo_y]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIXED FIRM LOCKED COVER}} {
    continue
  }
  set box [$inst getBBox]
  set grow_x 0
  set grow_y 0
  if {[[$inst getMaster] isBlock]} {
    set grow_x $halo_x
    set grow_y $halo_y
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
      set grow_x [expr {max($grow_x, [$halo xMin], [$halo xMax])}]
      set grow_y [expr {max($grow_y, [$halo yMin], [$halo yMax])}]
    }
    if {[string match RM_* [[$inst getMaster] getName]]} {
      set grow_x [expr {$grow_x + $::spare_sram_clearance}]
      set grow_y [expr {$grow_y + $::spare_sram_clearance}]
    }
  }
  spare_block_area [expr {[$box xMin] - $grow_x}] [expr {[$box yMin] - $grow_y}] \
    [expr {[$box xMax] + $grow_x}] [expr {[$box yMax] + $grow_y}]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  spare_block_area [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# POINTS TO COVER
# With spare_cover "cells", the centres of the placed cells that lie on a
# row; global placement leaves a few over halos and between macros, and
# legalization moves them. With "rows", points at most a bin apart along
# every row, for a level where repair buffers long wires through rows that
# hold no logic; every cell then ends within half a bin of a point. All
# placed cells count for crowding.
set ::spare_bin [ord::microns_to_dbu 20.0]
array unset ::spare_area
set ::spare_point_x {}
set ::spare_point_y {}
set placed_cells 0
set first_level [lindex $::spare_levels 0]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {NONE UNPLACED}} {
    continue
  }
  incr placed_cells
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set key [expr {$x / $::spare_bin}],[expr {$y / $::spare_bin}]
  if {![info exists ::spare_area($key)]} {
    set ::spare_area($key) 0.0
  }
  set ::spare_area($key) [expr {$::spare_area($key) + double([$box getDX]) * [$box getDY] / $dbu / $dbu}]

  set level [expr {$first_level + ($y - $first_level) / $::spare_row_height * $::spare_row_height}]
  if {$spare_cover ne "cells" || ![info exists ::spare_pieces($level)]} {
    continue
  }
  foreach piece $::spare_pieces($level) {
    if {$x >= [lindex $piece 0] && $x < [lindex $piece 1]} {
      lappend ::spare_point_x $x
      lappend ::spare_point_y $y
      break
    }
  }
}
if {$spare_cover eq "rows"} {
  foreach level $::spare_levels {
    foreach piece $::spare_pieces($level) {
      lassign $piece left right
      set points [expr {max(1, int(ceil(double($right - $left) / $::spare_bin)))}]
      set step [expr {double($right - $left) / $points}]
      for {set n 0} {$n < $points} {incr n} {
        lappend ::spare_point_x [expr {int($left + ($n + 0.5) * $step)}]
        lappend ::spare_point_y [expr {$level + $::spare_row_height / 2}]
      }
    }
  }
} elseif {$spare_cover ne "cells"} {
  utl::error FLW 969 "spare_cover is $spare_cover, not cells or rows"
}
set point_count [llength $::spare_point_x]
set ::spare_nearest [lrepeat $point_count 1e18]

# GRID
# Of four offsets of the grid on each axis, the one with the fewest tiles
# holding points is taken. The fullest tiles go first: each gets a cluster at
# its grid point, drawn into the box of the tile's own points, which brings
# it no farther from any of them, unless those points are already within
# reach.
set ::spare_pitch [ord::microns_to_dbu $spare_grid_pitch]
set ::spare_grid_left [tcl::mathfunc::min {*}$::spare_point_x]
set ::spare_grid_bottom [tcl::mathfunc::min {*}$::spare_point_y]
set row_pitch [expr {$::spare_pitch * sqrt(3) / 2}]
set best_offsets {}
foreach offset_x [lmap step {0 1 2 3} {expr {$step * $::spare_pitch / 4.0}}] {
  foreach offset_y [lmap step {0 1 2 3} {expr {$step * $row_pitch / 2}}] {
    array unset tiles
    foreach x $::spare_point_x y $::spare_point_y {
      set tiles([lindex [spare_grid_point $x $y $offset_x $offset_y] 0]) 1
    }
    if {$best_offsets eq "" || [array size tiles] < [lindex $best_offsets 2]} {
      set best_offsets [list $offset_x $offset_y [array size tiles]]
    }
  }
}
lassign $best_offsets offset_x offset_y
array unset tile_box
array unset tile_points
for {set i 0} {$i < $point_count} {incr i} {
  set x [lindex $::spare_point_x $i]
  set y [lindex $::spare_point_y $i]
  lassign [spare_grid_point $x $y $offset_x $offset_y] key point_x point_y
  lappend tile_points($key) $i
  if {![info exists tile_box($key)]} {
    set tile_box($key) [list $x $y $x $y $point_x $point_y]
  }
  lassign $tile_box($key) low_x low_y high_x high_y
  set tile_box($key) [list [expr {min($low_x, $x)}] [expr {min($low_y, $y)}] [expr {max($high_x, $x)}] [expr {max($high_y, $y)}] \
    $point_x $point_y]
}

# The reach leaves 15 um of the 200 um bound for legalization, for the cells
# that repair and the tree add near the placed ones, and for the distance
# from a cell to its nearest row point.
set spare_reach 185.0
set spare_window 15.0
set ::spare_reach_dbu [ord::microns_to_dbu $spare_reach]
set ::spare_window_dbu [ord::microns_to_dbu $spare_window]
set ::spare_clusters {}
set grid_clusters 0
set by_points [lsort -integer -decreasing -index 1 [lmap key [array names tile_points] {list $key [llength $tile_points($key)]}]]
foreach entry $by_points {
  set key [lindex $entry 0]
  set covered 1
  foreach i $tile_points($key) {
    if {[lindex $::spare_nearest $i] > $::spare_reach_dbu} {
      set covered 0
      break
    }
  }
  if {$covered} {
    continue
  }
  lassign $tile_box($key) low_x low_y high_x high_y point_x point_y
  set x [expr {min(max($point_x, $low_x), $high_x)}]
  set y [expr {min(max($point_y, $low_y), $high_y)}]
  set spans [spare_site $x $y]
  if {$spans eq ""} {
    utl::warn FLW 967 [format "No room for a spare cluster near %.1f %.1f um" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    continue
  }
  spare_take $spans
  incr grid_clusters
}

# REACH
# A point left farther than the reach gets a cluster of its own nearby.
while 1 {
  set farthest [tcl::mathfunc::max {*}$::spare_nearest]
  if {$farthest <= $::spare_reach_dbu} {
    break
  }
  set i [lsearch -exact -real $::spare_nearest $farthest]
  set x [lindex $::spare_point_x $i]
  set y [lindex $::spare_point_y $i]
  set spans [spare_site $x $y]
  if {$spans eq ""} {
    utl::error FLW 966 [format "No room for a spare cluster within reach of the point at %.1f %.1f um" \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
  spare_take $spans
  if {[lindex $::spare_nearest $i] > $::spare_reach_dbu} {
    utl::error FLW 966 [format "The nearest spare cluster that fits is %.1f um from the point at %.1f %.1f um" \
      [expr {[lindex $::spare_nearest $i] / $dbu}] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
}

# NETS
# The spare flops take the scan enable of the design's scan flops and the
# ungated branch of the clock port that is nearest to them.
array unset enable_count
set ungated {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set enable [[$inst findITerm SCE] getNet]
  if {$enable ne "NULL"} {
    incr enable_count([$enable getName])
  }
  set clock [[$inst findITerm CLK] getNet]
  if {$clock eq "NULL"} {
    continue
  }
  if {![info exists clock_source([$clock getName])]} {
    set clock_source([$clock getName]) [spare_clock_source $clock]
  }
  if {$clock_source([$clock getName]) eq [list $spare_clock_port 0]} {
    set box [$inst getBBox]
    lappend ungated [list [$box xMin] [$box yMin] $clock]
  }
}
if {![array size enable_count]} {
  utl::error FLW 965 "No scan flop has a scan enable net"
}
set scan_enable [$block findNet [lindex [lsort -stride 2 -index 1 -integer -decreasing [array get enable_count]] 0]]
if {![llength $ungated]} {
  utl::error FLW 965 "No scan flop is clocked from $spare_clock_port without a clock gate"
}

# SPARE CELLS
# Names are spare_<cluster>_<cell>_<n>. Gates, tie cells and tie nets are
# dont_touch; the flops are not, because the tree builder must take them.
set gate_count 0
array unset gate_types
set cluster 0
set clock_nets {}
foreach spans $::spare_clusters {
  set prefix [format spare_%02d $cluster]
  lassign [lindex $spans 0] left bottom
  set centre_x [expr {$left + $::spare_width / 2}]
  set centre_y [expr {$bottom + $::spare_rows * $::spare_row_height / 2}]
  set nearest {}
  foreach register $ungated {
    set distance [expr {hypot([lindex $register 0] - $centre_x, [lindex $register 1] - $centre_y)}]
    if {$nearest eq "" || $distance < [lindex $nearest 0]} {
      set nearest [list $distance [lindex $register 2]]
    }
  }
  set clock [lindex $nearest 1]
  lappend clock_nets [$clock getName]

  set created {}
  set gates {}
  set lows {}
  set highs {}
  foreach placed $layout {
    lassign $placed cell row offset
    lassign $cell master suffix flop inputs
    lassign [lindex $spans $row] x y orient
    set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_$suffix]
    $inst setOrient $orient
    $inst setLocation [expr {$x + $offset}] $y
    $inst setPlacementStatus FIRM
    dict set created $suffix $inst
  }
  foreach cell $cluster_cells {
    lassign $cell master suffix flop inputs
    set inst [dict get $created $suffix]
    if {$flop} {
      set output [odb::dbNet_create $block ${prefix}_${suffix}_q]
      [$inst findITerm Q] connect $output
      [$inst findITerm SCD] connect $output
      [$inst findITerm SCE] connect $scan_enable
      [$inst findITerm CLK] connect $clock
      lappend lows [$inst findITerm D]
      lappend highs [$inst findITerm RESET_B]
    } elseif {$inputs ne ""} {
      foreach pin $inputs {
        lappend lows [$inst findITerm $pin]
      }
      lappend gates $inst
      incr gate_count
      incr gate_types($master)
    }
  }
  foreach {kind pins} [list tielo $lows tiehi $highs] {
    set tie 0
    for {set first 0} {$first < [llength $pins]} {incr first $spare_tie_fanout} {
      set tie_inst [dict get $created ${kind}_$tie]
      set net [odb::dbNet_create $block ${prefix}_${kind}_${tie}_net]
      [$tie_inst findITerm [expr {$kind eq "tielo" ? "L_LO" : "L_HI"}]] connect $net
      foreach pin [lrange $pins $first [expr {$first + $spare_tie_fanout - 1}]] {
        $pin connect $net
      }
      $net setDoNotTouch 1
      $tie_inst setDoNotTouch 1
      incr tie
    }
  }
  foreach inst $gates {
    $inst setDoNotTouch 1
  }
  incr cluster
}
global_connect

# REPORT
set types [join [lmap master [lsort [array names gate_types]] {format "%d %s" $gate_types($master) $master}] ", "]
utl::info FLW 960 "Spare clusters: $cluster ($grid_clusters on the grid, [expr {$cluster - $grid_clusters}] added for reach)"
utl::info FLW 961 "Spare gates: $gate_count ($types); spare flops: [expr {$cluster * $flops_per_cluster}]; tie cells: [expr {$cluster * ($low_ties + $high_ties)}]"
utl::info FLW 962 "Spare flops clocked by [join [lsort -unique $clock_nets] {, }], scan enable [$scan_enable getName]"
utl::info FLW 963 [format "Farthest of %d points on the %s from a spare cluster: %.1f um (reach %.1f um)" $point_count $spare_cover \
  [expr {[tcl::mathfunc::max {*}$::spare_nearest] / $dbu}] $spare_reach]
if {$gate_count < 0.01 * $placed_cells} {
  utl::warn FLW 964 "Spare gates: $gate_count, fewer than 1% of the $placed_cells placed cells"
}

# The scan stitch runs next in the same scope and uses names of its own.
array unset tiles
array unset tile_box
array unset tile_points
array unset enable_count
array unset clock_source
array unset gate_types

