# DESIGN
# The block stands in a wrapper with a port for each of its own, timed by its
# abstract and its timing model alone, as chip integration will read them.
read_lef $::env(READBACK_TECH_LEF)
read_lef $::env(READBACK_LEF)
read_liberty $::env(READBACK_LIB)
read_verilog $::env(READBACK_WRAPPER)
link_design $::env(READBACK_TOP)_wrapper

# LINK
set block [ord::get_db_block]
set instance [$block findInst u_block]
if {$instance eq "NULL" || [[$instance getMaster] getName] ne $::env(READBACK_TOP)} {
  puts "READBACK FAIL: u_block is not linked to $::env(READBACK_TOP)"
  exit 1
}
set open_pins {}
foreach term [$instance getITerms] {
  set pin [[$term getMTerm] getName]
  if {[[$term getMTerm] getSigType] eq "SIGNAL" && [$term getNet] eq "NULL"} {
    lappend open_pins $pin
  }
}
set liberty_cell [get_lib_cells -quiet */$::env(READBACK_TOP)]
if {[llength $liberty_cell] != 1} {
  puts "READBACK FAIL: [llength $liberty_cell] Liberty cells named $::env(READBACK_TOP)"
  exit 1
}
set lef_pins [lmap term [[$instance getMaster] getMTerms] {$term getName}]
set missing {}
foreach port [get_lib_pins -of_objects $liberty_cell] {
  set name [get_name $port]
  if {$name ni $lef_pins} {
    lappend missing $name
  }
}
puts "link: [llength $lef_pins] LEF pins, [llength [get_lib_pins -of_objects $liberty_cell]] Liberty pins"
foreach pin $open_pins {
  puts "READBACK FAIL: $pin of u_block is left open"
}
foreach pin $missing {
  puts "READBACK FAIL: $pin is in the Liberty cell but not in the LEF macro"
}
if {[llength $open_pins] || [llength $missing]} {
  exit 1
}

# TIMING
# The resets are asynchronous and bounded by set_max_delay alone, with no
# input delay, so their pins on the block count as unconstrained. Every other
# finding of check_setup fails the read-back.
read_sdc $::env(READBACK_SDC)
set_propagated_clock [all_clocks]
with_output_to_variable text {check_setup -verbose}
puts $text
set open_inputs {}
set findings {}
set kind ""
foreach line [split $text "\n"] {
  if {[regexp {^Warning: There (?:is|are) \d+ (.*)\.$} $line -> kind]} {
    continue
  }
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  if {[string match "input ports missing set_input_delay*" $kind]} {
    lappend open_inputs $name
  } elseif {[string match "unconstrained endpoint*" $kind] && [string match u_block/* $name]} {
    lappend findings [list $kind [string range $name 8 end]]
  } else {
    lappend findings [list $kind $name]
  }
}
set failed 0
foreach finding $findings {
  lassign $finding kind name
  if {[string match "unconstrained endpoint*" $kind] && $name in $open_inputs} {
    continue
  }
  puts "READBACK FAIL: $kind: $name"
  incr failed
}
puts "constraints: [llength $open_inputs] inputs without input delay ([join $open_inputs {, }])"
if {$failed} {
  exit 1
}
report_checks -path_delay max -group_path_count 2
report_checks -path_delay min -group_path_count 2
report_worst_slack -max
report_worst_slack -min

source $::env(READBACK_PORTS_TCL)
write_port_timing $::env(READBACK_PORTS)
puts "READBACK DONE"
