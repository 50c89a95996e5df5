# Functional ECO of release 1.4 on a copy of a routed, filled 1.3 database,
# run by the flow's "run" target. The netlist edit comes from
# scripts/eco_patch.py (ECO_EDIT_TCL, with its report ECO_EDIT_JSON). Every
# start cell keeps its place and master; new cells go only into sites that
# fill held, and fill is laid again.
# The router's Tcl has no library path of its own; tcllib comes from the system.
foreach folder [glob -nocomplain /usr/share/tcltk/tcllib*] {
  lappend auto_path $folder
}
package require json
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_START_ODB) $::env(ECO_START_SDC)

set ::db [ord::get_db]
set ::block [ord::get_db_block]
set fill_masters $::env(FILL_CELLS)
set ::report_dir $::env(ECO_REPORT_DIR)
set report_dir $::report_dir
file mkdir $report_dir

proc eco_log {text} {
  puts "eco: $text"
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc is_register {inst} {
  return [string match {sg13g2_*df*} [[$inst getMaster] getName]]
}

# START CELLS
set ::start_cells {}
foreach inst [$::block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $fill_masters} {
    continue
  }
  dict set ::start_cells [$inst getName] [list $master [$inst getLocation] [$inst getOrient] \
    [$inst getPlacementStatus] [$inst isDoNotTouch]]
}
eco_log "[dict size $start_cells] start cells"

set start_nets {}
foreach net [$::block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  dict set start_nets [$net getName] [net_pins $net]
}

remove_fillers

# The incremental global route follows every change from here on.
global_route -start_incremental

# NETLIST EDIT
set handle [open $::env(ECO_EDIT_JSON)]
set edit [json::json2dict [read $handle]]
close $handle
source $::env(ECO_EDIT_TCL)

set new_cells {}
foreach inst [$::block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} {
    lappend new_cells $inst
  }
}
set removed_cells {}
dict for {name cell} $start_cells {
  if {[$::block findInst $name] eq "NULL"} {
    lappend removed_cells $name
  }
}
eco_log "[llength $new_cells] cells added, [llength $removed_cells] removed by the edit"

# FIRST PLACES
# Each new cell starts at the mean position of the cells and ports it
# connects to, placed ones fixed, new ones moving, in a few sweeps. Supply
# and clock nets do not pull, nor do nets of more than 10 pins: a lane's
# control inputs span the whole lane band, and their pull took the first
# trial's cones up to 400 um from their lane's registers.
proc pin_point {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set placed {}
foreach inst $new_cells {
  dict set placed [$inst getName] 0
}
for {set sweep 0} {$sweep < 12} {incr sweep} {
  foreach inst $new_cells {
    set xs 0
    set ys 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [string match clk* [$net getName]]
          || [llength [$net getITerms]] + [llength [$net getBTerms]] > 10} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} {
          continue
        }
        set name [$neighbour getName]
        if {[dict exists $placed $name] && ![dict get $placed $name]} {
          continue
        }
        lassign [pin_point $other] x y
        incr xs $x
        incr ys $y
        incr count
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        incr xs [expr {([$box xMin] + [$box xMax]) / 2}]
        incr ys [expr {([$box yMin] + [$box yMax]) / 2}]
        incr count
      }
    }
    if {$count > 0} {
      $inst setLocation [expr {$xs / $count}] [expr {$ys / $count}]
      $inst setPlacementStatus PLACED
      dict set placed [$inst getName] 1
    }
  }
}
dict for {name done} $placed {
  if {!$done} {
    error "eco: new cell $name has no placed neighbour"
  }
}

# CLOCK
# A clock branch is named by the net at its root, the first net upwards from
# a leaf that the tree builder did not make. Each new flop joins the nearest
# leaf net of its branch that has fewer than 8 sinks.
proc tree_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc branch_root {net} {
  while {[string match clknet_* [$net getName]]} {
    set driver [tree_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return $net
}

proc flop_sinks {net} {
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [is_register [$iterm getInst]]} {
      incr sinks
    }
  }
  return $sinks
}

set leaves {}
foreach net [$::block getNets] {
  set sinks [flop_sinks $net]
  if {$sinks == 0} {
    continue
  }
  dict lappend leaves [[branch_root $net] getName] [list $net $sinks]
}

# The branch root that the patched netlist gives each new flop: the output
# net of the clock gate, clock mux or port that drives its clock pin.
proc root_net_of_source {source} {
  set name [dict get $source name]
  if {[dict get $source kind] eq "port"} {
    return [[$::block findBTerm $name] getNet]
  }
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: clock source $name not in the database"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "eco: clock source $name drives nothing"
}

set leaf_buffers 0
set clock_report [open $report_dir/clock_leaves.txt w]
foreach register [dict get $edit new_registers] {
  set name [dict get $register name]
  set inst [$::block findInst $name]
  set root [root_net_of_source [dict get $register clock_source]]
  set root_name [$root getName]
  if {![dict exists $leaves $root_name]} {
    error "eco: no leaf of branch $root_name for $name"
  }
  lassign [pin_point [$inst findITerm CLK]] x y

  # A flop behind a clock gate goes beside its branch's nearest leaf when
  # its data put it far from that branch: a record flop placed by its data
  # alone was 770 um from its gate's leaves, and its clock wire failed hold
  # by 1.8 ns.
  set nearest_leaf ""
  set nearest_leaf_distance 1e30
  foreach leaf [dict get $leaves $root_name] {
    set driver [tree_driver [lindex $leaf 0]]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [pin_point $driver] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$distance < $nearest_leaf_distance} {
      set nearest_leaf $driver
      set nearest_leaf_distance $distance
    }
  }
  if {[dict get $register clock_source kind] ne "port" && $nearest_leaf ne "" && $nearest_leaf_distance > 150000} {
    $inst setLocation {*}[[$nearest_leaf getInst] getLocation]
    lassign [pin_point [$inst findITerm CLK]] x y
  }

  set best ""
  set best_distance 1e30
  foreach leaf [dict get $leaves $root_name] {
    lassign $leaf net sinks
    if {$sinks >= 8} {
      continue
    }
    set driver [tree_driver $net]
    if {$driver eq "NULL"} {
      lassign [list $x $y] dx dy
    } else {
      lassign [pin_point $driver] dx dy
    }
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }

  # A leaf more than 150 um away gets a new leaf buffer under the parent of
  # the nearest leaf whose parent has room, placed beside that leaf's
  # buffer, so that the parent's route hardly changes and the longer wire
  # lies on the new leaf, which only new flops see. The new buffer is a
  # buf_4 (or inv_4), the tree's smallest leaf driver: a copy of a buf_16
  # leaf (16 fF at its input) made the parents' other leaves up to 36 ps
  # later.
  if {$best eq "" || $best_distance > 150000} {
    # The parent must stay within the Liberty fanout limit of 8, which binds
    # the tree's nets too.
    set nearest ""
    set nearest_distance 1e30
    foreach leaf [dict get $leaves $root_name] {
      set driver [tree_driver [lindex $leaf 0]]
      if {$driver eq "NULL"} {
        continue
      }
      set parent [[[$driver getInst] findITerm A] getNet]
      set loads 0
      foreach iterm [$parent getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {$loads >= 8} {
        continue
      }
      lassign [pin_point $driver] dx dy
      set distance [expr {abs($dx - $x) + abs($dy - $y)}]
      if {$distance < $nearest_distance} {
        set nearest $driver
        set nearest_distance $distance
      }
    }
    if {$nearest eq ""} {
      error "eco: branch $root_name has no leaf buffer to copy for $name"
    }
    set model [$nearest getInst]
    # The top's tree is built of inverter pairs, so the new leaf keeps the
    # polarity of the leaf it copies.
    if {[string match sg13g2_inv_* [[$model getMaster] getName]]} {
      lassign {sg13g2_inv_4 Y} leaf_master leaf_output
    } else {
      lassign {sg13g2_buf_4 X} leaf_master leaf_output
    }
    set buffer [odb::dbInst_create $::block [$::db findMaster $leaf_master] clkbuf_eco_[incr leaf_buffers]]
    [$buffer findITerm A] connect [[$model findITerm A] getNet]
    set best [odb::dbNet_create $::block clknet_eco_$leaf_buffers]
    $best setSigType CLOCK
    [$buffer findITerm $leaf_output] connect $best
    $buffer setLocation {*}[$model getLocation]
    $buffer setPlacementStatus PLACED
    lappend new_cells $buffer
    dict lappend leaves $root_name [list $best 0]
    set best_distance $nearest_distance
  }
  [$inst findITerm CLK] connect $best
  set updated {}
  foreach leaf [dict get $leaves $root_name] {
    lassign $leaf net sinks
    if {$net eq $best} {
      incr sinks
    }
    lappend updated [list $net $sinks]
  }
  dict set leaves $root_name $updated
  puts $clock_report [format "%s %s %s %.1f" $name $root_name [$best getName] [expr {$best_distance / 1000.0}]]
}
close $clock_report
eco_log "new flops clocked, $leaf_buffers leaf buffers added"

# SCAN
# Each new flop follows the nearest start flop of the same clock source in
# its chain: it takes that flop's output as scan input and hands its own
# output to the flop that followed.
proc clock_source {inst} {
  set net [branch_root [[$inst findITerm CLK] getNet]]
  while 1 {
    set driver [tree_driver $net]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne "sg13g2_slgcp_1"} {
      return [$net getName]
    }
    set net [branch_root [[[$driver getInst] findITerm CLK] getNet]]
  }
}

set scan_enable [[$::block findBTerm scan_en] getNet]
set chain_report [open $report_dir/scan_inserts.txt w]
foreach register [dict get $edit new_registers] {
  set name [dict get $register name]
  set inst [$::block findInst $name]
  set source [clock_source $inst]
  lassign [pin_point [$inst findITerm CLK]] x y
  set best ""
  set best_distance 1e30
  foreach candidate [$::block getInsts] {
    if {![dict exists $start_cells [$candidate getName]] || ![is_register $candidate]} {
      continue
    }
    set output [[$candidate findITerm Q] getNet]
    if {$output eq "NULL"} {
      continue
    }
    set followers 0
    foreach iterm [$output getITerms] {
      if {[[$iterm getMTerm] getName] eq "SCD" && [$iterm getInst] ne $candidate} {
        incr followers
      }
    }
    if {$followers != 1} {
      continue
    }
    lassign [pin_point [$candidate findITerm CLK]] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$distance < $best_distance && [clock_source $candidate] eq $source} {
      set best $candidate
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco: no start flop of clock source $source to stitch $name behind"
  }
  set output [[$best findITerm Q] getNet]
  foreach iterm [$output getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD" && [$iterm getInst] ne $best} {
      set follower $iterm
    }
  }
  set own_output [[$inst findITerm Q] getNet]
  $follower disconnect
  $follower connect $own_output
  [$inst findITerm SCD] disconnect
  [$inst findITerm SCD] connect $output
  [$inst findITerm SCE] disconnect
  [$inst findITerm SCE] connect $scan_enable
  puts $chain_report "$name after [$best getName] before [[$follower getInst] getName]"
  dict set start_cells [$inst getName] new
}
close $chain_report

# Each insert lengthens the chain whose scan output it reaches, through
# scan inputs, lockup latches, scan-path buffers and inverter pairs and, at
# the top, the partitions' own chains.
proc chain_of {inst} {
  set stack [list [[$inst findITerm Q] getNet]]
  set seen {}
  while {[llength $stack] > 0} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> chain]} {
        return $chain
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [[$load getMaster] getName]
      set next ""
      if {$pin eq "SCD" || ([string match scan_lockup_* [$load getName]] && $pin eq "D")} {
        set next [[$load findITerm Q] getNet]
      } elseif {$master eq "ldpc_core" && [regexp {^scan_in\[(\d+)\]$} $pin -> core_chain]} {
        set next [[$load findITerm "scan_out\[$core_chain\]"] getNet]
      } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
        set next [[$load findITerm X] getNet]
      } elseif {[string match sg13g2_inv_* $master]} {
        set next [[$load findITerm Y] getNet]
      }
      if {$next ne "" && $next ne "NULL"} {
        lappend stack $next
      }
    }
  }
  error "eco: [$inst getName] reaches no scan output"
}

set inserts {}
foreach register [dict get $edit new_registers] {
  dict incr inserts [chain_of [$::block findInst [dict get $register name]]]
}
dict for {chain count} $inserts {
  puts "eco: Scan chain $chain: +$count flops by the ECO"
}

# HELD START CELLS
dict for {name cell} $start_cells {
  if {$cell eq "new"} {
    continue
  }
  set inst [$::block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus LOCKED
    $inst setDoNotTouch 1
  }
}
foreach net [$::block getNets] {
  if {![$net isSpecial] && [dict exists $start_nets [$net getName]]
      && [net_pins $net] eq [dict get $start_nets [$net getName]]} {
    $net setDoNotTouch 1
  }
}

detailed_placement
check_placement -verbose

# TIMING AT PLACEMENT
# The new nets are routed globally first, so that their detours through the
# routed lane band count; the first trial, timed on placement alone, read
# +0.62 ns where the routed layout gave -1.16 ns. Untouched nets keep their
# estimate from placement.
source $::env(HOLD_MODES_TCL)
set ::eco_modes_loaded 1
proc new_cell_names {} {
  set names {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $::start_cells $name] || [dict get $::start_cells $name] eq "new"} {
      lappend names $name
    }
  }
  return $names
}

proc report_new_paths {stage} {
  foreach mode {func shift} {
    set_mode $mode
    eco_log [format "%s, %s setup %.3f ns, hold %.3f ns" $stage $mode \
      [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}]]
  }
  set_mode func
  set new_pins [get_pins -quiet -of_objects [get_cells [new_cell_names]]]
  report_checks -path_delay max -through $new_pins -group_path_count 20 -format end \
    > $::report_dir/${stage}_new_paths.rpt
  report_checks -path_delay max -through $new_pins -fields {slew cap fanout} -digits 3 \
    > $::report_dir/${stage}_worst_new_path.rpt
  report_checks -path_delay min -through $new_pins -digits 3 > $::report_dir/${stage}_worst_new_hold.rpt
}

global_route -end_incremental
estimate_parasitics -global_routing
report_new_paths placed

# REPAIR OF THE NEW CELLS
# Start cells and the nets that the edit left alone are dont_touch, so the
# repair can only size and buffer what the ECO added. The setup margin
# (ECO_SETUP_MARGIN) keeps room for the detailed route, which may still go
# round crowded spots. The copied cones come from synthesis with x1 cells:
# at the top, a nand4_1 on 130 fF had a 2.3 ns slew, and sign-off read that
# path 0.6 ns later than the flow did, so a level may hold the new nets to a
# tighter slew (ECO_MAX_SLEW).
set before [llength [$::block getInsts]]
global_route -start_incremental
if {[info exists ::env(ECO_MAX_SLEW)] && $::env(ECO_MAX_SLEW) ne ""} {
  set_max_transition $::env(ECO_MAX_SLEW) [current_design]
}
repair_design
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
repair_timing -hold -hold_margin 0.1
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
eco_log "repair added [expr {[llength [$::block getInsts]] - $before}] cells"
report_new_paths repaired

# START CELLS UNCHANGED
# Checked here and again after fill. The start cells stay LOCKED and
# dont_touch until then: the antenna repair and the routed repair legalize
# again, and with the top's second patch that moved six start cells by up
# to 2.4 um.
proc check_start_cells {stage} {
  set changed 0
  dict for {name cell} $::start_cells {
    if {$cell eq "new" || $name in $::removed_cells} {
      continue
    }
    lassign $cell master location orient status touch
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
      eco_log "start cell $name removed ($stage)"
      incr changed
      continue
    }
    if {[[$inst getMaster] getName] ne $master || [$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
      eco_log "start cell $name changed to [[$inst getMaster] getName] at [$inst getLocation] ($stage)"
      incr changed
    }
  }
  if {$changed > 0} {
    error "eco: $changed start cells moved, resized or removed ($stage)"
  }
}
set ::removed_cells $removed_cells
check_start_cells repair
foreach net [$::block getNets] {
  $net setDoNotTouch 0
}

# ROUTING
# Nets whose pins changed lose their wires and are routed again; the others
# keep theirs.
set touched {}
foreach net [$::block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $start_nets $name] || [net_pins $net] ne [dict get $start_nets $name]} {
    lappend touched $name
  }
}
set touched_set {}
foreach name $touched {
  dict set touched_set $name 1
}
set handle [open $report_dir/touched_nets.txt w]
puts $handle [join $touched \n]
close $handle
eco_log "[llength $touched] nets to route"

foreach name $touched {
  set net [$::block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $report_dir/congestion.rpt

set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_placement
  detailed_route {*}$route_args
}
check_antennas -report_file $report_dir/antennas.rpt

# REPAIR ON THE ROUTED LAYOUT
# On the extracted layout, with the start cells held and the nets that the
# ECO left alone held again: the repair works on what the ECO added and
# rewired, and leaves 1.3's own paths as they were signed off.
set held_nets 0
foreach net [$::block getNets] {
  if {![$net isSpecial] && [dict exists $start_nets [$net getName]] && ![dict exists $touched_set [$net getName]]} {
    $net setDoNotTouch 1
    incr held_nets
  }
}
eco_log "$held_nets untouched nets held through the routed repair"
set ::all_args $route_args
set before [llength [$::block getInsts]]
source $::env(ECO_REPAIR_TCL)
eco_log "routed repair added [expr {[llength [$::block getInsts]] - $before}] cells"
foreach net [$::block getNets] {
  $net setDoNotTouch 0
}

# FILL
filler_placement -prefix ECO_FILLER_ $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_start_cells fill
dict for {name cell} $start_cells {
  set inst [$::block findInst $name]
  if {$cell ne "new" && $inst ne "NULL"} {
    $inst setPlacementStatus [lindex $cell 3]
    $inst setDoNotTouch [lindex $cell 4]
  }
}

# CHANGE LISTS
# For the sign-off's [frozen] except lists and the run record.
set added {}
foreach inst [$::block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name] || [dict get $start_cells $name] eq "new"} {
    if {[[$inst getMaster] getName] ni $fill_masters} {
      lappend added "$name [[$inst getMaster] getName]"
    }
  }
}
foreach {file list} [list cells_added.txt $added cells_removed.txt $removed_cells] {
  set handle [open $report_dir/$file w]
  puts $handle [join $list \n]
  close $handle
}
eco_log "[llength $added] cells added, [llength $removed_cells] removed in all"

write_db $::env(RESULTS_DIR)/5_route.odb
