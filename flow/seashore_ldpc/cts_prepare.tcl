# STAGING SRAM CLOCKS
# The staging SRAMs leave the tree while it is built, so that it is not
# balanced to them. cts_repair.tcl hangs them on the tree ahead of the
# registers by the lead of sram_clock_lead.tcl. The SRAMs are the macros
# that the table names, and their register clock pins come from Liberty.
source [file join [file dirname [info script]] sram_clock_lead.tcl]
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock] || ![dict exists $::sram_clock_lead $master]} {
    continue
  }
  set names [lsort -unique [lmap lib_pin [get_lib_pins -quiet -of_objects [get_lib_cells -quiet */$master] \
    -filter is_register_clock==1] {get_name $lib_pin}]]
  if {[llength $names] != 1} {
    utl::error FLW 945 "[$inst getName] ($master) has [llength $names] register clock pins: $names"
  }
  set pin [$inst findITerm [lindex $names 0]]
  set ::sram_clock_net [$pin getNet]
  $pin disconnect
  lappend ::sram_clock_pins $pin
}
if {![llength $::sram_clock_pins]} {
  utl::error FLW 946 "No staging SRAM found"
}
set ::sram_masters [lsort -unique [lmap pin $::sram_clock_pins {[[$pin getInst] getMaster] getName}]]
if {[llength $::sram_masters] != 1} {
  utl::error FLW 947 "Staging SRAMs of several macros share one lead: $::sram_masters"
}
utl::info FLW 940 "Staging SRAM clock pins taken off [$::sram_clock_net getName]: [llength $::sram_clock_pins] ($::sram_masters)"
