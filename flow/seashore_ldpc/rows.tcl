# ROWS
# Row pieces narrower than a core channel are dropped, so no rail is left
# without a strap above it.
set row_min_width 50.0
cut_rows -row_min_width $row_min_width

# Rows under placement blockages (the fuse bank keep-out) are cut as well,
# with two rows to spare, because their Metal1 rails would otherwise enter
# the keep-out's guard band or sit on its edge out of reach of the straps.
set block [ord::get_db_block]
set min_width [ord::microns_to_dbu $row_min_width]
set first_row [[lindex [$block getRows] 0] getBBox]
set guard [expr {2 * ([$first_row yMax] - [$first_row yMin])}]

foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set left   [$box xMin]
  set right  [$box xMax]
  set bottom [expr {[$box yMin] - $guard}]
  set top    [expr {[$box yMax] + $guard}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMax] <= $bottom || [$row_box yMin] >= $top ||
        [$row_box xMax] <= $left || [$row_box xMin] >= $right} {
      continue
    }
    set name   [$row getName]
    set site   [$row getSite]
    set orient [$row getOrient]
    set site_width [$site getWidth]
    set resume [expr {[$row_box xMin] + int(ceil(double($right - [$row_box xMin]) / $site_width)) * $site_width}]
    set pieces [list [list [$row_box xMin] $left] [list $resume [$row_box xMax]]]
    odb::dbRow_destroy $row
    set index 0
    foreach piece $pieces {
      lassign $piece piece_left piece_right
      set sites [expr {($piece_right - $piece_left) / $site_width}]
      if {$sites * $site_width >= $min_width} {
        odb::dbRow_create $block ${name}_$index $site $piece_left [$row_box yMin] $orient \
          HORIZONTAL $sites $site_width
      }
      incr index
    }
  }
}
