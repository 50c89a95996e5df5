# NETLISTS AS ROUTED
# The physical netlist holds every instance and ties each to VDD and VSS.
# The timing netlist leaves out the fill cells, which have no function.
read_db $::env(HANDOFF_ODB)
write_verilog -include_pwr_gnd $::env(HANDOFF_PWR_NETLIST)

set fillers {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master isFiller]} {
      lappend fillers [$master getName]
    }
  }
}
puts "fill cells left out of the timing netlist: $fillers"
write_verilog -remove_cells $fillers $::env(HANDOFF_NETLIST)
