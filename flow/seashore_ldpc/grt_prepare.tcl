source [file join [file dirname [info script]] antenna.tcl]
source [file join [file dirname [info script]] modes.tcl]
