read_db $::env(LAYOUT_ODB)
write_def $::env(LAYOUT_DEF)
if {[info exists ::env(LAYOUT_VERILOG)]} {
  write_verilog $::env(LAYOUT_VERILOG)
}
