# INPUTS
foreach lef $::env(NETLIST_LEFS) {
  read_lef $lef
}
if {[info exists ::env(NETLIST_DEF)]} {
  read_def $::env(NETLIST_DEF)
} else {
  read_verilog $::env(NETLIST_VERILOG)
  link_design $::env(NETLIST_TOP)
}

# SCAN OUTPUTS
# The chains drive ports that the RTL ties low, so they are taken off this
# copy for the comparison with the RTL.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match $::env(NETLIST_REMOVE_PORTS) [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}

write_verilog $::env(NETLIST_OUT)
