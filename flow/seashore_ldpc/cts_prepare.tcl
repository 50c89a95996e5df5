# STAGING SRAM CLOCKS
# The staging SRAMs leave the tree while it is built, so that it is not
# balanced to them. cts_repair.tcl hangs them on the tree about 0.8 ns early.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [$inst findITerm A_CLK]
  set ::sram_clock_net [$pin getNet]
  $pin disconnect
  lappend ::sram_clock_pins $pin
}
utl::info FLW 940 "Staging SRAM clock pins taken off [$::sram_clock_net getName]: [llength $::sram_clock_pins]"
