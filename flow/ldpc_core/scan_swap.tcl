set block [ord::get_db_block]
set db [ord::get_db]

# SCAN ENABLE
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# SCAN FLOPS
# The swap runs here, ahead of the power grid, because a scan swap was seen to
# crash on IHP once the grid exists. The scan flop has two more pins, so each
# flop is made anew under its old name. Until the chains are stitched after
# global placement, each flop's scan input reads its own output.
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^sg13g2_df(rbpq?_[12])$} $name -> variant]} {
    continue
  }
  set inst_name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster sg13g2_sdf$variant] $inst_name]
  dict for {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_enable
  set output [$scan_flop findITerm Q]
  if {[$output getNet] eq "NULL"} {
    $output connect [odb::dbNet_create $block ${inst_name}_scan_q]
  }
  [$scan_flop findITerm SCD] connect [$output getNet]
  incr swapped
}
utl::info FLW 902 "Swapped $swapped flops for scan flops"
