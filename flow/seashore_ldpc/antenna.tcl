# CORE BOUNDARY DIODES
# The cores' abstract carries no antenna values, so the router cannot see
# how much gate stands behind a core input, nor whether a driver inside a
# core protects the top's wire to its loads. A diode goes beside every core
# input pin and beside every gate that a core output drives.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]

proc add_diode {master net x y} {
  set block [ord::get_db_block]
  set diode [odb::dbInst_create $block $master "core_diode_[incr ::core_diode_count]"]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
}

set ::core_diode_count 0
set inputs 0
set loads 0
foreach core [$block getInsts] {
  if {[[$core getMaster] getName] ne "ldpc_core"} {
    continue
  }
  set core_box [$core getBBox]
  foreach iterm [$core getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      # Just outside the core edge that the pin sits on.
      set y [expr {$y < ([$core_box yMin] + [$core_box yMax]) / 2 ? [$core_box yMin] - 4 * $dbu : [$core_box yMax] + 4 * $dbu}]
      add_diode $diode_master $net $x $y
      incr inputs
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {$load eq $iterm || ![$load isInputSignal] || [[[$load getInst] getMaster] isBlock]} {
          continue
        }
        lassign [[$load getInst] getLocation] x y
        add_diode $diode_master $net $x $y
        incr loads
      }
    }
  }
}
utl::info FLW 950 "Core boundary diodes: $inputs at core inputs, $loads at gates driven by core outputs"

detailed_placement
global_connect
check_placement
