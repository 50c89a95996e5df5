# DESIGN
# The netlist as chip integration receives it, linked from Liberty alone,
# with either the parasitics of one corner or the constraints of one mode.
foreach library $::env(READBACK_LIBS) {
  read_liberty $library
}
read_verilog $::env(READBACK_NETLIST)
link_design $::env(READBACK_TOP)
set failed 0

# PARASITICS
# A driver whose net has no load has no wire, so it has nothing to annotate.
# The spare gates' outputs are open and have no net at all.
if {[info exists ::env(READBACK_SPEF)]} {
  read_spef $::env(READBACK_SPEF)
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  puts $text
  set dangling 0
  foreach line [split $text "\n"] {
    if {![regexp {^\s+(\S+)$} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "NULL"} {
      set net ""
    }
    if {$pin ne "" && $net eq ""} {
      incr dangling
      continue
    }
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] == 1} {
      incr dangling
      continue
    }
    puts "READBACK FAIL: no parasitics on the net of $name"
    incr failed
  }
  if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    puts "READBACK FAIL: no annotation report"
    incr failed
  } elseif {$partial > 0} {
    puts "READBACK FAIL: $partial drivers partly annotated"
    incr failed
  }
  puts "parasitics: [llength [get_nets *]] nets, $dangling drivers without a net or a load and so without parasitics"
}

# CONSTRAINTS
if {[info exists ::env(READBACK_SDC)]} {
  read_sdc $::env(READBACK_SDC)
  check_setup -verbose
  report_worst_slack -max -digits 4
  report_worst_slack -min -digits 4
}

if {$failed} {
  exit 1
}
puts "READBACK DONE"
