# Timing ECO on a copy of a routed, filled database, run by the flow's "run"
# target with the Liberty variables set to the revision that is repaired.
# Every cell of the start database keeps its place and master: the fill is
# taken out so that new cells land only in its sites, and is laid again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_START_ODB) $::env(ECO_START_SDC)

# LIBRARIES READ
foreach variable {SLOW_LIB_FILES FAST_LIB_FILES} {
  foreach file $::env($variable) {
    if {[string match *stdcell* [file tail $file]]} {
      set handle [open $file]
      set head [read $handle 4000]
      close $handle
      regexp {Revision: *([0-9.]+)} $head -> revision
      puts "eco: $variable reads $file, revision $revision"
    }
  }
}

# START CELLS
# Their places, masters and placement status are kept, and they are held in
# place and left out of sizing while the repair runs.
set block [ord::get_db_block]
set fill_masters $::env(FILL_CELLS)
set start_cells {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $fill_masters} { continue }
  set location [$inst getLocation]
  lappend start_cells [list $inst [$inst getName] $master {*}$location \
    [$inst getOrient] [$inst getPlacementStatus] [$inst isDoNotTouch]]
  $inst setPlacementStatus FIRM
  $inst setDoNotTouch 1
}
puts "eco: [llength $start_cells] start cells held"

remove_fillers

# REPAIR
# The hold repair of the routed flow, with its 0.1 ns margin, in the modes
# that HOLD_MODES_TCL defines, routing its changes with the flow's settings.
set ::all_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter 64 -verbose 1]
set instances_before [llength [$block getInsts]]
source $::env(ECO_REPAIR_TCL)
puts "eco: [expr {[llength [$block getInsts]] - $instances_before}] cells added"

# START CELLS UNCHANGED
set moved 0
foreach cell $start_cells {
  lassign $cell inst name master x y orient status touch
  set now [$block findInst $name]
  if {$now eq "NULL"} {
    puts "eco: start cell $name removed"
    incr moved
    continue
  }
  if {[[$now getMaster] getName] ne $master || [$now getLocation] ne [list $x $y] || [$now getOrient] ne $orient} {
    puts "eco: start cell $name changed to [[$now getMaster] getName] at [$now getLocation] [$now getOrient]"
    incr moved
  }
  $now setPlacementStatus $status
  $now setDoNotTouch $touch
}
if {$moved > 0} {
  error "eco: $moved start cells moved, resized or removed"
}

# FILL
# Fill laid by the ECO carries a prefix of its own, so it can be told from
# the fill of the start database.
filler_placement -prefix ECO_FILLER_ $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/5_route.odb
