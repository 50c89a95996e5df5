# INPUTS
foreach lef $::env(REPORT_LEFS) {
  read_lef $lef
}
foreach lib $::env(REPORT_LIBS) {
  read_liberty $lib
}
read_def $::env(REPORT_DEF)

set block [ord::get_db_block]
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]

# MACROS
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set problems {}

  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend problems "status [$inst getPlacementStatus], not FIXED"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "outside the core area"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend problems "origin ($x, $y) off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set them [$other getBBox]
    if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
      lappend problems "overlaps [$other getName]"
    }
  }

  if {[llength $problems]} {
    puts "MACRO ILLEGAL $name: [join $problems {; }]"
  } else {
    puts "MACRO LEGAL $name"
  }
}

# SUPPLIES
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      incr unconnected
      if {$unconnected <= 20} {
        puts "SUPPLY UNCONNECTED [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
puts "SUPPLY PINS UNCONNECTED $unconnected"

foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  set wires [llength [$net getSWires]]
  puts "SUPPLY NET [$net getName] [$net getSigType] with $wires special wires"
  if {$wires == 0} {
    puts "SUPPLY UNCONNECTED net [$net getName] has no grid"
  }
}

# CONSTRAINTS
puts "CONSTRAINTS $::env(REPORT_SDC)"
read_sdc $::env(REPORT_SDC)
check_setup -verbose
