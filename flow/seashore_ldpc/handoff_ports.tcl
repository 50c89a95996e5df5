# PORT TIMING
# One line a port and clock edge: the earliest and latest arrival that each
# input port may take, and the earliest and latest arrival at each output
# port. The routed block and its timing model write the same table, so the
# two can be compared line by line. Clock ports have no line.
proc write_port_timing {path} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set ports {}
  foreach object [get_ports *] {
    lappend ports [list [get_full_name $object] $object]
  }
  set handle [open $path w]
  foreach entry [lsort -dictionary -index 0 $ports] {
    lassign $entry port object
    if {$port in $clock_ports} {
      continue
    }
    set direction [get_property $object direction]
    switch $direction {
      input { set report report_required }
      output { set report report_arrival }
      default { continue }
    }
    with_output_to_variable text [list $report -digits 4 $object]
    foreach line [split $text "\n"] {
      if {![regexp {\((\S+) (\S)\) r (\S+):(\S+) f (\S+):(\S+)} $line -> clock edge rise_early rise_late fall_early fall_late]} {
        continue
      }
      if {![string is double -strict $rise_early] || ![string is double -strict $fall_early]
          || ![string is double -strict $rise_late] || ![string is double -strict $fall_late]} {
        continue
      }
      # A requirement is the tighter of rise and fall, an arrival the wider.
      if {$direction eq "input"} {
        set early [expr {max($rise_early, $fall_early)}]
        set late [expr {min($rise_late, $fall_late)}]
      } else {
        set early [expr {min($rise_early, $fall_early)}]
        set late [expr {max($rise_late, $fall_late)}]
      }
      puts $handle [format "%s %s %s%s %.4f %.4f" $direction $port $clock $edge $early $late]
    }
  }
  close $handle
}
