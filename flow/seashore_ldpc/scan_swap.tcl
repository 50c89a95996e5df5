source [file join [file dirname [info script]] clock_roots.tcl]

set block [ord::get_db_block]
set db [ord::get_db]

# SCAN ENABLE
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# The RTL ties each core's scan_en low until the chains exist. The cores are
# listed first, since a tie cell that goes may come later in the list.
set cores [lsearch -all -inline -not [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "ldpc_core" ? $inst : ""}
}] {}]
foreach inst $cores {
  set pin [$inst findITerm scan_en]
  set old_net [$pin getNet]
  $pin disconnect
  if {$old_net ne "NULL" && [llength [$old_net getITerms]] == 1} {
    set tie [[lindex [$old_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $old_net
  }
  $pin connect $scan_enable
}

# SCAN FLOPS
# Only flops behind the clock muxes are swapped. The TAP and its reset
# synchronizer, on the raw tck branch, stay plain and off the chains. The
# swap runs ahead of the power grid, because a scan swap was seen to crash
# on IHP once the grid exists. Until the chains are stitched after global
# placement, each scan flop's shift input reads its own output.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^sg13g2_df(rbpq?_[12])$} $name -> variant]} {
    continue
  }
  if {[lindex [clock_root [[$inst findITerm CLK] getNet]] 1] != 1} {
    incr kept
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
utl::info FLW 902 "Swapped $swapped flops for scan flops, kept $kept on the raw tck branch"

# TAP RESET SYNCHRONIZER
# The floorplan held it only through the removal of dead logic. Port
# buffering must be free to put trst_n's buffer in front of it.
foreach inst [$block getInsts] {
  if {[string match u_tap_reset_sync.* [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}
