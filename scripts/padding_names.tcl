read_db $::env(NAMES_ODB)
set handle [open $::env(NAMES_FILE) w]
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    puts $handle [$inst getName]
  }
}
close $handle
