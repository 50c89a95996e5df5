set name "$::env(SLEW_TOP) $::env(SLEW_MODE) $::env(SLEW_CORNER)"

proc verdict {failed text} {
  global name
  puts "CLOCK SLEW [expr {$failed ? {FAIL} : {PASS}}] $name: $text"
  exit $failed
}

# INPUTS
set missing {}
foreach variable {SLEW_LEFS SLEW_LIBS SLEW_NETLIST SLEW_SPEF SLEW_SDC} {
  if {![info exists ::env($variable)] || [string trim $::env($variable)] eq ""} {
    lappend missing $variable
    continue
  }
  foreach path $::env($variable) {
    if {![file exists $path]} {
      lappend missing $path
    }
  }
}
if {[llength $missing]} {
  verdict 1 "missing [join $missing {, }]"
}

# LIMITS
# Only set_max_transition -clock_path counts here; the timer holds every
# other slew limit already.
set file [open $::env(SLEW_SDC)]
set constraints [read $file]
close $file
set limits {}
foreach {line value target} [regexp -all -inline -line {^\s*set_max_transition\s+(?:-\S+\s+)*?([0-9.]+)\s+.*-clock_path.*?\[(.*)\]} $constraints] {
  if {[regexp {all_clocks} $target]} {
    set clocks *
  } else {
    regsub {^\s*get_clocks\s+} $target {} clocks
    set clocks [string map {\{ {} \} {}} $clocks]
  }
  foreach clock $clocks {
    lappend limits $clock $value
  }
}
if {![llength $limits]} {
  verdict 0 "$::env(SLEW_SDC) sets no clock-path slew limit"
}

foreach lef $::env(SLEW_LEFS) {
  read_lef $lef
}
foreach lib $::env(SLEW_LIBS) {
  read_liberty $lib
}
read_verilog $::env(SLEW_NETLIST)
link_design $::env(SLEW_TOP)
read_spef $::env(SLEW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SLEW_SDC)
set_propagated_clock [all_clocks]

# CLOCK TREE PINS
# From each clock's source through buffers, inverters, gates and muxes, up to
# the clock pins of registers, latches and macros.
proc tree_pins {net} {
  set found {}
  set nets [list $net]
  set seen($net) 1
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {$pin eq ""} continue
      lappend found $pin
      set cell [get_lib_cells -quiet -of_objects [get_cells -quiet [$inst getName]]]
      if {$cell eq "" || [get_property $cell is_macro] || [get_property $cell is_memory]} continue
      if {[get_property $cell is_sequential] && ![get_property $cell is_clock_gate]} continue
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        set next [$output getNet]
        lappend found [get_pins "[$inst getName]/[[$output getMTerm] getName]"]
        if {![info exists seen($next)]} {
          set seen($next) 1
          lappend nets $next
        }
      }
    }
  }
  return $found
}

set block [ord::get_db_block]
set failed 0
set checked 0
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set limit ""
  foreach {pattern value} $limits {
    if {[string match $pattern $clock_name]} {
      set limit $value
    }
  }
  if {$limit eq ""} continue
  set worst 0.0
  set worst_pin ""
  set over 0
  set count 0
  foreach source [get_property $clock sources] {
    set port [$block findBTerm [get_full_name $source]]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      puts "FAIL  $clock_name: source [get_full_name $source] is not a port with a net"
      set failed 1
      continue
    }
    foreach pin [tree_pins [$port getNet]] {
      set slew [get_property $pin slew_max]
      incr count
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
      if {$slew > $limit} {
        incr over
        if {$over <= 10} {
          puts [format "FAIL  %s: %.3f ns at %s" $clock_name $slew [get_full_name $pin]]
        }
      }
    }
  }
  puts [format "clock %s: %d pins, worst %.3f ns at %s, limit %s ns, %d over" $clock_name $count $worst $worst_pin $limit $over]
  incr checked
  if {$over || !$count} {
    set failed 1
  }
}
if {!$checked} {
  verdict 1 "no clock of the design matches the clock-path slew limits ([join $limits {, }])"
}
verdict $failed "$checked clocks with a clock-path slew limit"
