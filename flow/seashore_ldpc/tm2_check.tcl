# TOPMETAL2 WIDE-LINE SPACING
# Two TopMetal2 lines, one of them wider than 5 um, that run side by side for
# more than 50 um must be 5 um apart (the kit's rule TM2.bR). Every pair of
# TopMetal2 shapes that do not touch is measured; the run ends with an error
# on the first list of misses.
read_db $::env(LAYOUT_ODB)
set block [ord::get_db_block]
set wide   [ord::microns_to_dbu 5.0]
set run    [ord::microns_to_dbu 50.0]
set needed [ord::microns_to_dbu 5.0]

set shapes {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} {
        lappend shapes [list [$net getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

set misses 0
set count [llength $shapes]
for {set i 0} {$i < $count} {incr i} {
  lassign [lindex $shapes $i] net_a ax0 ay0 ax1 ay1
  set a_wide [expr {min($ax1 - $ax0, $ay1 - $ay0) > $wide}]
  for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
    lassign [lindex $shapes $j] net_b bx0 by0 bx1 by1
    if {!$a_wide && min($bx1 - $bx0, $by1 - $by0) <= $wide} {
      continue
    }
    set gap_x [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
    set gap_y [expr {max($by0 - $ay1, $ay0 - $by1)}]
    if {$gap_x <= 0 && $gap_y <= 0} {
      continue
    }
    if {$gap_x > 0 && $gap_y > 0} {
      continue
    }
    if {$gap_y > 0} {
      set overlap [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
      set gap $gap_y
    } else {
      set overlap [expr {min($ay1, $by1) - max($ay0, $by0)}]
      set gap $gap_x
    }
    if {$overlap > $run && $gap < $needed} {
      incr misses
      puts [format "TM2.bR %s and %s %.2f um apart over %.2f um near (%.2f, %.2f)" $net_a $net_b \
        [ord::dbu_to_microns $gap] [ord::dbu_to_microns $overlap] \
        [ord::dbu_to_microns $ax0] [ord::dbu_to_microns $ay0]]
    }
  }
}
puts "TM2.bR: $count TopMetal2 shapes, $misses pairs closer than 5 um"
if {$misses > 0} {
  exit 1
}
