set level $::env(DESIGN_NAME)
set report_file $::env(HOLD_REPORT)
set margin 0.1
set modes {func shift bist}
set corners {slow fast}

proc fail {text} {
  puts "HOLD CLASSES FAIL $::level: $text"
  exit 1
}

# INPUTS
foreach variable {HOLD_ODB HOLD_MODES_TCL HOLD_BIST_SDC} {
  if {![info exists ::env($variable)] || ![file exists $::env($variable)]} {
    fail "no file in $variable"
  }
}
foreach corner $corners {
  if {$corner ni $::env(CORNERS)} {
    fail "no $corner corner in CORNERS ($::env(CORNERS))"
  }
}

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HOLD_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

# MODES
# func and shift as the routed repair sets them up, bist from its own
# constraints, each at both corners.
if {[catch {source $::env(HOLD_MODES_TCL)} message]} {
  fail "modes of $::env(HOLD_MODES_TCL): $message"
}
set_mode bist
define_scene bist_slow -mode bist -liberty $::env(SLOW_LIB_FILES)
define_scene bist_fast -mode bist -liberty $::env(FAST_LIB_FILES)
read_sdc -mode bist $::env(HOLD_BIST_SDC)
set_propagated_clock [all_clocks]
set_mode func

set scene_names [lmap scene [sta::scenes] {$scene name}]
set scenes {}
foreach mode $modes {
  foreach corner $corners {
    set scene [expr {$mode eq "func" ? $corner : "${mode}_$corner"}]
    if {$scene ni $scene_names} {
      fail "no scene of mode $mode at $corner (scenes: $scene_names)"
    }
    dict set scenes $scene [list $mode $corner]
  }
}

set block [ord::get_db_block]

# PADDING
set padding {}
foreach inst [$block getInsts] {
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    lappend padding $inst
  }
}
if {![llength $padding]} {
  fail "no padding instance (hold<N>) in $::env(HOLD_ODB)"
}

proc master_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# Names as the timer prints them, without the database's escapes.
proc pin_name {iterm} {
  string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Padding, sram, partition, register (flops, latches, clock gates) or logic
proc cell_kind {inst} {
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    return padding
  }
  set master [$inst getMaster]
  set name [$master getName]
  if {[info exists ::kind_of($name)]} {
    return $::kind_of($name)
  }
  if {[$master isBlock]} {
    set kind [expr {[string match RM_* $name] ? "sram" : "partition"}]
  } else {
    set cell [lindex [get_lib_cells -quiet */$name] 0]
    if {$cell eq ""} {
      fail "no Liberty cell for $name"
    }
    set kind [expr {[get_property $cell is_sequential] ? "register" : "logic"}]
  }
  set ::kind_of($name) $kind
  return $kind
}

proc output_iterms {inst} {
  lsearch -all -inline -not [lmap iterm [$inst getITerms] {
    expr {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" ? $iterm : ""}
  }] {}
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Endpoints beyond a padding cell, through padding and up to 12 levels of logic
proc padding_endpoints {inst} {
  set found {}
  set pending [list [list [[lindex [output_iterms $inst] 0] getNet] 0 0]]
  array set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry net through depth
    if {[info exists seen($net)]} {
      continue
    }
    set seen($net) 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] ne "INPUT"} {
        dict set found [string map {\\ {}} [$bterm getName]] $through
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      switch [cell_kind $load] {
        padding {
          foreach output [output_iterms $load] {
            lappend pending [list [$output getNet] $through $depth]
          }
        }
        logic {
          if {$depth < 12} {
            foreach output [output_iterms $load] {
              lappend pending [list [$output getNet] 1 [expr {$depth + 1}]]
            }
          }
        }
        default {
          dict set found [pin_name $iterm] $through
        }
      }
    }
  }
  return $found
}

proc timing_pin {name} {
  if {[string first / $name] < 0} {
    set object [get_ports -quiet $name]
  } else {
    set object [get_pins -quiet $name]
  }
  if {[llength $object] != 1} {
    fail "no timing pin $name"
  }
  return $object
}

set padding_area 0.0
set cells {}
set endpoints_of {}
set strings {}
array set masters {}
foreach inst $padding {
  set master [$inst getMaster]
  set area [master_area $master]
  set padding_area [expr {$padding_area + $area}]
  incr masters([$master getName])
  dict set cells [$inst getName] [list [$master getName] $area]
  set found [padding_endpoints $inst]
  if {![dict size $found]} {
    fail "padding [$inst getName] ([$master getName]) reaches no endpoint"
  }
  dict set endpoints_of [$inst getName] $found
  set driver [net_driver [[$inst findITerm A] getNet]]
  set upstream ""
  if {$driver ne "" && [cell_kind [$driver getInst]] eq "padding"} {
    set upstream [[$driver getInst] getName]
  }
  dict set strings [$inst getName] $upstream
}

set endpoints {}
dict for {name found} $endpoints_of {
  dict for {pin through} $found {
    dict set endpoints $pin through $through
  }
}
puts [format "hold classes %s: %d padding cells, %.1f um2, %d endpoints" $level [llength $padding] $padding_area \
  [dict size $endpoints]]

# STAGES
# Each cell is put down to the first earlier stage whose database holds its
# name, or to none of them ("later").
set stage_of {}
set stage_labels {}
if {[info exists ::env(HOLD_STAGE_NAMES)]} {
  foreach file $::env(HOLD_STAGE_NAMES) {
    if {![file exists $file]} {
      fail "no padding names of an earlier stage in $file"
    }
    regsub {^names_} [file rootname [file tail $file]] {} label
    lappend stage_labels $label
    set source [open $file]
    foreach name [split [read $source] \n] {
      if {$name ne "" && [dict exists $cells $name] && ![dict exists $stage_of $name]} {
        dict set stage_of $name $label
      }
    }
    close $source
  }
}
lappend stage_labels later
dict for {name cell} $cells {
  if {![dict exists $stage_of $name]} {
    dict set stage_of $name later
  }
}

# SLACK
# Worst hold slack of every endpoint in one scene
proc scene_report {scene} {
  with_output_to_variable text [list report_checks -path_delay min -scene $scene -format end \
    -group_path_count 10000000 -digits 4]
  set slacks {}
  foreach {line pin slack} [regexp -all -inline -line \
    {^(\S+) \([^)]*\)\s+-?[0-9.]+\s+-?[0-9.]+\s+(-?[0-9.]+) \((?:MET|VIOLATED)\)} $text] {
    set pin [string map {\\ {}} $pin]
    if {![dict exists $slacks $pin] || $slack < [dict get $slacks $pin]} {
      dict set slacks $pin $slack
    }
  }
  return $slacks
}

# By pin and scene; the whole reports stay in ::last_reports
proc scene_slacks {pins} {
  set slacks {}
  set ::last_reports {}
  foreach scene [dict keys $::scenes] {
    set found [scene_report $scene]
    dict set ::last_reports $scene $found
    foreach pin $pins {
      dict set slacks $pin $scene [expr {[dict exists $found $pin] ? [dict get $found $pin] : ""}]
    }
  }
  return $slacks
}

# Start, clock network delays, reconvergence and hold time of the worst path
proc worst_path {pin scene} {
  with_output_to_variable text [list report_checks -path_delay min -to [timing_pin $pin] -scene $scene -digits 4]
  set path {}
  if {[regexp {Startpoint: (\S+)} $text -> start]} {
    dict set path start [string map {\\ {}} $start]
  }
  set networks [regexp -all -inline -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock network delay} $text]
  if {[llength $networks] == 4} {
    dict set path launch [lindex $networks 1]
    dict set path capture [lindex $networks 3]
  }
  dict set path crpr 0.0
  if {[regexp -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism} $text -> value]} {
    dict set path crpr $value
  }
  if {[regexp -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+library hold time} $text -> value]} {
    dict set path hold_time $value
  }
  return $path
}

# Each mode must time some of these endpoints at each corner.
proc check_scenes {slacks} {
  foreach scene [dict keys $::scenes] {
    set timed 0
    dict for {pin by_scene} $slacks {
      if {[dict get $by_scene $scene] ne ""} {
        incr timed
      }
    }
    if {!$timed} {
      lassign [dict get $::scenes $scene] mode corner
      fail "mode $mode at $corner times none of the padded endpoints"
    }
  }
}

# The worst slack over the scenes, the scene that gives it, and the modes
# that come within 1 ps of it at that corner, since func, shift and bist
# often time the same path on the same tree.
proc worst_scene {by_scene} {
  set worst ""
  set bound ""
  dict for {scene slack} $by_scene {
    if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
      set worst $slack
      set bound $scene
    }
  }
  if {$bound eq ""} {
    return {}
  }
  set corner [lindex [dict get $::scenes $bound] 1]
  set tied {}
  dict for {scene slack} $by_scene {
    lassign [dict get $::scenes $scene] mode scene_corner
    if {$scene_corner eq $corner && $slack ne "" && $slack < $worst + 0.001} {
      lappend tied $mode
    }
  }
  list $worst $bound "[join $tied +] $corner"
}

# CLOCKS
# Above a clock pin: its leaf net, the nearest clock gate and the root port,
# through a clock mux's functional input.
proc clock_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 4 [timing_pin $pin]]
  if {[regexp {\((\S+) [\^v]\) [rf] (-?[0-9.]+):(-?[0-9.]+)} $text -> clock early late]} {
    return [expr {($early + $late) / 2}]
  }
  return ""
}

proc early_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 4 [timing_pin $pin]]
  if {[regexp {\((\S+) [\^v]\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> clock early late]} {
    return $early
  }
  return ""
}

proc clock_pin_of {inst} {
  foreach name {CLK GATE_N GATE A_CLK core_clk} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

proc clock_tree {net} {
  set key [$net getName]
  if {[info exists ::tree_of($key)]} {
    return $::tree_of($key)
  }
  set gate ungated
  set root ""
  set current $net
  for {set depth 0} {$depth < 64 && $current ne "NULL"} {incr depth} {
    set bterms [$current getBTerms]
    if {[llength $bterms]} {
      set root [[lindex $bterms 0] getName]
      break
    }
    set driver [net_driver $current]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    switch -glob [[$inst getMaster] getName] {
      sg13g2_mux2* {
        set current [[$inst findITerm A0] getNet]
      }
      sg13g2_slgcp* - sg13g2_lgcp* {
        if {$gate eq "ungated"} {
          set gate [$inst getName]
        }
        set current [[$inst findITerm CLK] getNet]
      }
      sg13g2_buf* - sg13g2_inv* - sg13g2_dlygate* {
        set current [[$inst findITerm A] getNet]
      }
      default {
        set root [$inst getName]
        break
      }
    }
  }
  set ::tree_of($key) [list $key $gate $root]
  return $::tree_of($key)
}

# Relation of two clock pins: leaf, branch, gating or trees.
proc clock_relation {launch capture} {
  lassign [clock_tree [$launch getNet]] launch_leaf launch_gate launch_root
  lassign [clock_tree [$capture getNet]] capture_leaf capture_gate capture_root
  if {$launch_root ne $capture_root} {
    return "trees $launch_root to $capture_root"
  }
  if {$launch_leaf eq $capture_leaf} {
    return leaf
  }
  if {$launch_gate eq $capture_gate} {
    return branch
  }
  if {$launch_gate eq "ungated"} {
    return "ungated to gated"
  }
  if {$capture_gate eq "ungated"} {
    return "gated to ungated"
  }
  return "gate to gate"
}

proc distance {first second} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set a [[$first getInst] getBBox]
  set b [[$second getInst] getBBox]
  set along_x [expr {abs(([$a xMin] + [$a xMax]) - ([$b xMin] + [$b xMax]))}]
  set along_y [expr {abs(([$a yMin] + [$a yMax]) - ([$b yMin] + [$b yMax]))}]
  expr {($along_x + $along_y) / 2.0 / $dbu}
}

proc iterm_of {pin} {
  set block [ord::get_db_block]
  set cut [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr {$cut - 1}]]]
  if {$inst eq "NULL"} {
    return ""
  }
  $inst findITerm [string range $pin [expr {$cut + 1}] end]
}

proc mean {values} {
  if {![llength $values]} {
    return ""
  }
  expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}
}

# PADDED LAYOUT
# The padded layout is timed on the routed repair's own extraction (the
# kit's rules and the technology LEF's cut resistances) and on the placement
# estimate, the bypassed one on the estimate alone, so that the estimate's
# offset on each endpoint is known. Extraction comes first on purpose: once
# its rules are loaded, the placement estimate follows them, and a
# clock pin's arrival then lies within 5 ps of the extraction's where the
# plain estimate read it 0.12 ns later. SRAM inputs without padding are
# timed too, for their clock leads.
set sram_pins {}
foreach inst [$block getInsts] {
  if {[cell_kind $inst] ne "sram"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![string match *CLK [[$iterm getMTerm] getName]]} {
      lappend sram_pins [pin_name $iterm]
    }
  }
}
set timed_pins [lsort -unique [concat [dict keys $endpoints] $sram_pins]]

set lef [open $::env(TECH_LEF)]
set cut_layer ""
while {[gets $lef line] >= 0} {
  set words [lsearch -all -inline -not [split [string trim [string map {";" " "} $line]]] {}]
  switch -- [lindex $words 0] {
    LAYER { set layer_name [lindex $words 1]; set cut_layer "" }
    TYPE { if {[lindex $words 1] eq "CUT"} { set cut_layer $layer_name } }
    RESISTANCE {
      if {$cut_layer ne "" && [string is double -strict [lindex $words 1]]} {
        [[ord::get_db_tech] findLayer $cut_layer] setResistance [lindex $words 1]
      }
    }
  }
}
close $lef
set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $rules
set extracted [scene_slacks $timed_pins]
check_scenes $extracted

# CLOCK ARRIVALS
# On the extraction
set register_mean(func,slow) [mean_clock_arrival core_clk slow]
set register_mean(func,fast) [mean_clock_arrival core_clk fast]
set_mode shift
set register_mean(shift,slow) [mean_clock_arrival tck shift_slow]
set register_mean(shift,fast) [mean_clock_arrival tck shift_fast]
set partitions {}
foreach inst [$block getInsts] {
  set kind [cell_kind $inst]
  foreach corner $corners {
    switch $kind {
      sram {
        set pin_arrival([$inst getName],func,$corner) [clock_arrival [$inst getName]/A_CLK $corner]
      }
      partition {
        foreach mode {func shift} {
          set scene [expr {$mode eq "func" ? $corner : "${mode}_$corner"}]
          set pin_arrival([$inst getName],$mode,$corner) [clock_arrival [$inst getName]/core_clk $scene]
        }
      }
    }
  }
  if {$kind eq "partition"} {
    lappend partitions [$inst getName]
  }
}
array set tree_times {}
foreach pin [all_registers -rise_clock tck -edge_triggered -clock_pins] {
  set iterm [iterm_of [get_full_name $pin]]
  if {$iterm eq "" || [$iterm getNet] eq "NULL" || [[$iterm getInst] isBlock]} {
    continue
  }
  set root [lindex [clock_tree [$iterm getNet]] 2]
  foreach corner $corners {
    set time [clock_arrival [get_full_name $pin] shift_$corner]
    if {$time ne ""} {
      lappend tree_times($root,$corner) $time
    }
  }
}
set_mode func

# String delays, from early rising arrivals
proc string_delay {first last corner} {
  foreach mode $::modes {
    set scene [expr {$mode eq "func" ? $corner : "${mode}_$corner"}]
    set start [early_arrival [$first getName]/A $scene]
    set end [early_arrival [$last getName]/X $scene]
    if {$start ne "" && $end ne ""} {
      return [expr {$end - $start}]
    }
  }
  return ""
}

set heads {}
set downstream {}
dict for {name upstream} $strings {
  if {$upstream eq ""} {
    lappend heads $name
  } else {
    dict lappend downstream $upstream $name
  }
}
set string_rows {}
foreach head $heads {
  set members [list $head]
  set linear 1
  set current $head
  while {[dict exists $downstream $current]} {
    set next [dict get $downstream $current]
    if {[llength $next] > 1} {
      set linear 0
    }
    set current [lindex $next 0]
    lappend members $current
  }
  set delays {}
  foreach corner $corners {
    lappend delays [string_delay [$block findInst $head] [$block findInst [lindex $members end]] $corner]
  }
  lappend string_rows [list $head $members $linear {*}$delays]
}

# Delay of each delay cell among the padding, by corner.
array set delay_values {}
foreach inst $padding {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_dlygate* $master]} {
    continue
  }
  foreach corner $corners {
    set value [string_delay $inst $inst $corner]
    if {$value ne ""} {
      lappend delay_values($master,$corner) $value
    }
  }
}

estimate_parasitics -placement
set padded [scene_slacks $timed_pins]

# BYPASSED LAYOUT
# The padding goes from this session's copy by name: remove_buffers with an
# empty list would strip every buffer of the layout.
set names [lmap inst $padding {$inst getName}]
foreach inst $padding {
  $inst setDoNotTouch 0
}
set before [llength [$block getInsts]]
remove_buffers {*}$names
set removed [expr {$before - [llength [$block getInsts]]}]
set left [lsearch -all -inline -not [lmap name $names {expr {[$block findInst $name] ne "NULL" ? $name : ""}}] {}]

# A cell that remove_buffers refuses (RSZ-0097) is bypassed here: its loads
# move to its input net. One whose output reaches a port stops the run.
foreach name $left {
  set inst [$block findInst $name]
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm X] getNet]
  if {$input_net eq "NULL" || $output_net eq "NULL" || [llength [$output_net getBTerms]]} {
    fail "padding cell $name cannot be bypassed"
  }
  foreach iterm [$output_net getITerms] {
    set load [$iterm getInst]
    if {$load ne $inst} {
      set held [$load isDoNotTouch]
      $load setDoNotTouch 0
      $iterm disconnect
      $iterm connect $input_net
      $load setDoNotTouch $held
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
  incr removed
}
if {[llength $left]} {
  puts "hold classes $level: [llength $left] padding cells that remove_buffers refused bypassed by hand"
}
if {$removed != [llength $padding]} {
  fail "[llength $padding] padding cells, but $removed taken out"
}
puts "hold classes $level: [llength $padding] padding cells bypassed"
estimate_parasitics -placement
set bypassed [scene_slacks $timed_pins]
set bypassed_all $::last_reports

# ENDPOINTS
proc pin_group {pin} {
  regsub {\[[0-9]+\]$} [lindex [split $pin /] end] {} group
  return $group
}

# The bypassed slack less the estimate's offset on the padded layout, by
# scene, stands for what extraction would read without the padding.
proc corrected_slacks {pin} {
  set corrected {}
  dict for {scene slack} [dict get $::bypassed $pin] {
    set estimate [dict get $::padded $pin $scene]
    set extraction [dict get $::extracted $pin $scene]
    if {$slack ne "" && $estimate ne "" && $extraction ne ""} {
      dict set corrected $scene [expr {$slack - ($estimate - $extraction)}]
    } else {
      dict set corrected $scene $slack
    }
  }
  return $corrected
}

dict for {pin info} $endpoints {
  lassign [worst_scene [dict get $bypassed $pin]] worst bound label
  lassign [worst_scene [dict get $padded $pin]] padded_worst
  lassign [worst_scene [dict get $extracted $pin]] extracted_worst
  lassign [worst_scene [corrected_slacks $pin]] corrected_worst
  if {$bound eq ""} {
    fail "no mode times hold at $pin, which padding serves"
  }
  dict set endpoints $pin bypassed $worst
  dict set endpoints $pin scene $bound
  dict set endpoints $pin bound $label
  dict set endpoints $pin padded $padded_worst
  dict set endpoints $pin extracted $extracted_worst
  dict set endpoints $pin corrected $corrected_worst
  set iterm [iterm_of $pin]
  if {$iterm eq ""} {
    dict set endpoints $pin class port
    continue
  }
  set inst [$iterm getInst]
  set kind [cell_kind $inst]
  set group [pin_group $pin]
  switch $kind {
    sram {
      dict set endpoints $pin class "sram $group"
      continue
    }
    partition {
      dict set endpoints $pin class "partition $group"
      continue
    }
  }
  set path [worst_path $pin $bound]
  if {![dict exists $path start]} {
    fail "no hold path to $pin in scene $bound"
  }
  set start [dict get $path start]
  dict set endpoints $pin start $start
  if {[dict exists $path launch]} {
    dict set endpoints $pin skew [expr {[dict get $path capture] + [dict get $path crpr] - [dict get $path launch]}]
  }
  set start_inst [$::block findInst $start]
  if {$start_inst eq "NULL" && [string first / $start] > 0} {
    set start_inst [[iterm_of $start] getInst]
  }
  set capture_clock [clock_pin_of $inst]
  if {$start_inst eq "NULL" || $start_inst eq ""} {
    set source port
  } elseif {[cell_kind $start_inst] eq "partition"} {
    set source partition
  } elseif {[cell_kind $start_inst] eq "register" && [clock_pin_of $start_inst] ne "" && $capture_clock ne ""} {
    set launch_clock [clock_pin_of $start_inst]
    set source [clock_relation $launch_clock $capture_clock]
    dict set endpoints $pin length [distance $launch_clock $capture_clock]
    if {[regexp {^sg13g2_dl[lh]} [[$start_inst getMaster] getName]]} {
      set source latch
    }
  } else {
    set source other
  }
  set is_latch [regexp {^sg13g2_dl[lh]} [[$inst getMaster] getName]]
  switch -glob $group {
    SCD {
      set class "scan $source"
    }
    D {
      if {$is_latch} {
        set class "scan latch"
      } elseif {$source eq "port"} {
        set class "port to register"
      } else {
        set class "register $source"
      }
    }
    default {
      set class "register $group"
    }
  }
  if {[dict get $info through]} {
    set class "logic ($class)"
  }
  dict set endpoints $pin class $class
}

# Each padding cell joins the class of the worst endpoint that it serves.
set rows {}
set shared 0
dict for {name cell} $cells {
  set worst ""
  set chosen ""
  set served {}
  dict for {pin through} [dict get $endpoints_of $name] {
    dict set served [dict get $endpoints $pin class] 1
    set slack [dict get $endpoints $pin bypassed]
    if {$chosen eq "" || ($slack ne "" && ($worst eq "" || $slack < $worst))} {
      set worst $slack
      set chosen $pin
    }
  }
  if {[dict size $served] > 1} {
    incr shared
  }
  lappend rows [list $name {*}$cell [dict get $endpoints $chosen class] $chosen \
    [dict size [dict get $endpoints_of $name]] [dict get $stage_of $name]]
}

# REPORT
set handle [open $report_file w]
set instances_file [file rootname $report_file]_padding.tsv
set list_handle [open $instances_file w]
puts $list_handle [join {instance master area_um2 class endpoint endpoints stage bypassed_ns corrected_ns padded_ns
  extracted_ns bounding start} \t]
foreach row $rows {
  lassign $row name master area class pin count stage
  puts $list_handle [join [list $name $master [format %.2f $area] $class $pin $count $stage \
    {*}[lmap key {bypassed corrected padded extracted bound start} {
      expr {[dict exists $endpoints $pin $key] ? [dict get $endpoints $pin $key] : "-"}
    }]] \t]
}
close $list_handle

puts $handle "figure level $level"
puts $handle "figure database $::env(HOLD_ODB)"
puts $handle [format "figure padding_cells %d" [llength $padding]]
puts $handle [format "figure padding_area_um2 %.1f" $padding_area]
foreach master [lsort [array names masters]] {
  puts $handle [format "figure padding_master %s %d" $master $masters($master)]
}
puts $handle [format "figure padded_endpoints %d" [dict size $endpoints]]
puts $handle [format "figure padding_serving_several_classes %d" $shared]

proc quantile {sorted fraction} {
  if {![llength $sorted]} {
    return ""
  }
  lindex $sorted [expr {int(floor($fraction * ([llength $sorted] - 1)))}]
}

proc number {value {digits 3}} {
  if {$value eq ""} {
    return -
  }
  format "%+.${digits}f" $value
}

proc sorted_values {pins key} {
  lsort -real [lmap pin $pins {
    set value [dict get $::endpoints $pin $key]
    if {$value eq ""} continue
    set value
  }]
}

# CLASSES
set bins {-0.3 -0.2 -0.1 0.0 0.1}
set classes {}
foreach row $rows {
  lassign $row name master area class pin
  dict lappend classes $class $row
}
puts $handle ""
puts $handle "classes (slack in ns; bypassed and padded on the placement estimate, corrected is bypassed less the"
puts $handle "estimate's offset on the padded layout, extracted is the padded layout on the routed repair's extraction;"
puts $handle "bins of bypassed: below -0.3, -0.3 to -0.2, -0.2 to -0.1, -0.1 to 0, 0 to 0.1, 0.1 and over; unneeded"
puts $handle "counts cells whose corrected slack meets the margin; skew is capture less launch clock of the worst"
puts $handle "bypassed path)"
set columns "%-40s %6s %8s %5s %7s %7s %7s %-20s %9s %9s %6s %7s %9s %7s  %s"
puts $handle [format $columns class cells area_um2 ends worst p10 median bins corrected corr_p50 unneeded padded extracted \
  skew "bounding scenes (cells)"]
set all_unneeded 0
set unneeded_area 0.0
set stage_rows {}
set order [lsort -command {apply {{a b} {
  expr {[llength [dict get $::classes $b]] - [llength [dict get $::classes $a]]}
}}} [dict keys $classes]]
foreach class $order {
  set members [dict get $classes $class]
  set area 0.0
  set pins {}
  set bounding {}
  set unneeded 0
  foreach row $members {
    set area [expr {$area + [lindex $row 2]}]
    set pin [lindex $row 4]
    dict set pins $pin 1
    dict incr bounding [dict get $endpoints $pin bound]
    if {[dict get $endpoints $pin corrected] >= $margin} {
      incr unneeded
      incr all_unneeded
      set unneeded_area [expr {$unneeded_area + [lindex $row 2]}]
    }
  }
  set pins [dict keys $pins]
  set slacks [sorted_values $pins bypassed]
  set corrected [sorted_values $pins corrected]
  set counts [lrepeat [expr {[llength $bins] + 1}] 0]
  foreach slack $slacks {
    set bin 0
    while {$bin < [llength $bins] && $slack >= [lindex $bins $bin]} {
      incr bin
    }
    lset counts $bin [expr {[lindex $counts $bin] + 1}]
  }
  set skews {}
  foreach pin $pins {
    if {[dict exists $endpoints $pin skew]} {
      lappend skews [dict get $endpoints $pin skew]
    }
  }
  set bounding [lsort -integer -decreasing -stride 2 -index 1 $bounding]
  puts $handle [format $columns $class [llength $members] [format %.1f $area] [llength $pins] \
    [number [quantile $slacks 0]] [number [quantile $slacks 0.1]] [number [quantile $slacks 0.5]] [join $counts /] \
    [number [quantile $corrected 0]] [number [quantile $corrected 0.5]] $unneeded \
    [number [quantile [sorted_values $pins padded] 0]] [number [quantile [sorted_values $pins extracted] 0]] \
    [number [mean $skews]] [join [lmap {scene count} $bounding {string cat "$scene $count"}] ", "]]
  set by_stage {}
  foreach row $members {
    dict incr by_stage [lindex $row 6]
  }
  lappend stage_rows [list $class $by_stage]
}
puts $handle ""
puts $handle "classes by the stage that put the cells in"
foreach entry $stage_rows {
  lassign $entry class by_stage
  puts $handle [format "%-40s %s" $class [join [lmap stage $stage_labels {
    format "%s %d" $stage [expr {[dict exists $by_stage $stage] ? [dict get $by_stage $stage] : 0}]
  }] ", "]]
}

puts $handle [format "figure unneeded_padding %d cells %.1f um2 (corrected bypassed slack at least %.2f ns)" $all_unneeded \
  $unneeded_area $margin]

# Stages, with the cells whose endpoint meets the margin, or 20 or 50 ps
# more, without any padding
set thresholds [list $margin [expr {$margin + 0.02}] [expr {$margin + 0.05}]]
puts $handle ""
puts $handle "padding by stage (unneeded: cells whose endpoint's corrected bypassed slack meets each threshold, ns)"
puts $handle [format "%-10s %6s %9s  %s" stage cells area_um2 [join [lmap threshold $thresholds {
  format "unneeded_%.2f" $threshold
}]]]
foreach stage $stage_labels {
  set stage_cells 0
  set stage_area 0.0
  set met [lrepeat [llength $thresholds] 0]
  foreach row $rows {
    if {[lindex $row 6] ne $stage} {
      continue
    }
    incr stage_cells
    set stage_area [expr {$stage_area + [lindex $row 2]}]
    set slack [dict get $endpoints [lindex $row 4] corrected]
    for {set index 0} {$index < [llength $thresholds]} {incr index} {
      if {$slack >= [lindex $thresholds $index]} {
        lset met $index [expr {[lindex $met $index] + 1}]
      }
    }
  }
  puts $handle [format "%-10s %6d %9.1f  %s" $stage $stage_cells $stage_area [join $met "  "]]
}

# SCAN HOPS
# Every Q to SCD hop of the bypassed layout
set relations {leaf branch "ungated to gated" "gated to ungated" "gate to gate"}
set hop_counts {}
set hop_lengths {}
set hop_slacks {}
array set leaves {}
array set gates {}
foreach inst [$block getInsts] {
  set scan_in [$inst findITerm SCD]
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
    continue
  }
  lassign [clock_tree [[clock_pin_of $inst] getNet]] leaf gate
  set leaves($leaf) 1
  set gates($gate) 1
  set driver [net_driver [$scan_in getNet]]
  while {$driver ne "" && [string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]} {
    set driver [net_driver [[[$driver getInst] findITerm A] getNet]]
  }
  if {$driver eq "" || [cell_kind [$driver getInst]] ne "register" || [clock_pin_of [$driver getInst]] eq ""} {
    continue
  }
  set relation [clock_relation [clock_pin_of [$driver getInst]] [clock_pin_of $inst]]
  dict incr hop_counts $relation
  dict lappend hop_lengths $relation [distance $driver $scan_in]
  set pin [pin_name $scan_in]
  set worst ""
  dict for {scene found} $bypassed_all {
    if {[dict exists $found $pin] && ($worst eq "" || [dict get $found $pin] < $worst)} {
      set worst [dict get $found $pin]
    }
  }
  if {$worst ne ""} {
    dict lappend hop_slacks $relation $worst
  }
}
puts $handle ""
puts $handle "scan hops (Q to SCD; slack of every hop bypassed on the estimate; skew of the padded ones is the capture"
puts $handle "less the launch clock network delay of the worst bypassed path, after reconvergence)"
puts $handle [format "%-30s %6s %6s %7s %7s %7s %6s %8s %9s %9s %9s %9s" relation hops share all_p10 all_p50 padded cells \
  length_um padded_um skew_mean skew_p90 skew_max]
set total_hops [tcl::mathop::+ 0 {*}[dict values $hop_counts]]
foreach relation [dict keys $hop_counts] {
  if {$relation ni $relations} {
    lappend relations $relation
  }
}
foreach relation $relations {
  set count [expr {[dict exists $hop_counts $relation] ? [dict get $hop_counts $relation] : 0}]
  set skews {}
  set lengths {}
  dict for {pin info} $endpoints {
    if {[dict get $info class] eq "scan $relation"} {
      if {[dict exists $info skew]} {
        lappend skews [dict get $info skew]
      }
      lappend lengths [dict get $info length]
    }
  }
  set relation_cells [llength [lsearch -all -index 3 -exact $rows "scan $relation"]]
  set skews [lsort -real $skews]
  set all_lengths [expr {[dict exists $hop_lengths $relation] ? [dict get $hop_lengths $relation] : {}}]
  set all_slacks [lsort -real [expr {[dict exists $hop_slacks $relation] ? [dict get $hop_slacks $relation] : {}}]]
  puts $handle [format "%-30s %6d %5.1f%% %7s %7s %7d %6d %8s %9s %9s %9s %9s" $relation $count \
    [expr {$total_hops ? 100.0 * $count / $total_hops : 0}] [number [quantile $all_slacks 0.1]] \
    [number [quantile $all_slacks 0.5]] [llength $lengths] $relation_cells \
    [number [mean $all_lengths] 1] [number [mean $lengths] 1] [number [mean $skews]] [number [quantile $skews 0.9]] \
    [number [quantile $skews 1]]]
}
puts $handle [format "figure scan_hops %d" $total_hops]
puts $handle [format "figure scan_clock_leaves %d" [array size leaves]]
puts $handle [format "figure scan_clock_gates %d" [expr {[array size gates] - [info exists gates(ungated)]}]]

# SRAM INPUTS
# The lead is the core_clk registers' mean arrival less the SRAM clock pin's.
# Hold at the inputs gains what the lead gains at each corner, and the lead at
# fast follows the one at slow by their present ratio, so the lead at slow
# that gives every input the routed repair's margin without padding is the
# present one plus the larger of the two shortfalls, the fast one scaled.
set lead_table [file join [file dirname $::env(HOLD_MODES_TCL)] sram_clock_lead.tcl]
source $lead_table
set planned_leads $::sram_clock_lead
puts $handle ""
foreach mode {func shift} {
  foreach corner $corners {
    puts $handle [format "figure register_mean_ns %s %s %.4f" $mode $corner $register_mean($mode,$corner)]
  }
}
puts $handle ""
puts $handle "sram inputs (slack in ns bypassed and corrected, worst over the modes; hold time from the worst path of"
puts $handle "each corner)"
puts $handle [format "%-24s %-33s %5s %6s %6s %6s %7s %7s %7s %7s %7s %7s %9s" instance macro cells area planned lead_s lead_f \
  ratio slack_s slack_f hold_s hold_f free_lead]
foreach inst [$block getInsts] {
  if {[cell_kind $inst] ne "sram"} {
    continue
  }
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $planned_leads $master]} {
    fail "no planned lead for $name ($master) in $lead_table"
  }
  set sram_cells 0
  set sram_area 0.0
  foreach row $rows {
    if {[string match "$name/*" [lindex $row 4]]} {
      incr sram_cells
      set sram_area [expr {$sram_area + [lindex $row 2]}]
    }
  }
  foreach corner $corners {
    set arrival $pin_arrival($name,func,$corner)
    if {$arrival eq ""} {
      fail "no core_clk arrival at $name/A_CLK at $corner"
    }
    set sram_lead($corner) [expr {$register_mean(func,$corner) - $arrival}]
    set sram_worst($corner) ""
    set sram_worst_pin($corner) ""
    foreach iterm [$inst getITerms] {
      set pin [pin_name $iterm]
      if {![$iterm isInputSignal] || [string match *CLK $pin] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set corrected [corrected_slacks $pin]
      foreach mode $modes {
        set scene [expr {$mode eq "func" ? $corner : "${mode}_$corner"}]
        set slack [dict get $corrected $scene]
        if {$slack ne "" && ($sram_worst($corner) eq "" || $slack < $sram_worst($corner))} {
          set sram_worst($corner) $slack
          set sram_worst_pin($corner) [list $pin $scene]
        }
      }
    }
    set sram_hold($corner) ""
    if {$sram_worst_pin($corner) ne ""} {
      set path [worst_path {*}$sram_worst_pin($corner)]
      if {[dict exists $path hold_time]} {
        set sram_hold($corner) [dict get $path hold_time]
      }
    }
  }
  set ratio [expr {$sram_lead(fast) / $sram_lead(slow)}]
  set free ""
  if {$sram_worst(slow) ne "" && $sram_worst(fast) ne ""} {
    set free [expr {$sram_lead(slow) + max(0.0, $margin - $sram_worst(slow), ($margin - $sram_worst(fast)) / $ratio)}]
  }
  puts $handle [format "%-24s %-33s %5d %6.0f %6.2f %6.3f %7.3f %7.2f %7s %7s %7s %7s %9s" $name $master $sram_cells \
    $sram_area [dict get $planned_leads $master] $sram_lead(slow) $sram_lead(fast) $ratio [number $sram_worst(slow)] \
    [number $sram_worst(fast)] [number $sram_hold(slow)] [number $sram_hold(fast)] [number $free]]
}

# PARTITIONS
# At the top, a core's registers take the top's tree to its clock pin and
# the core's own tree inside, whose mean arrival the core's report gives.
if {[llength $partitions]} {
  if {![info exists ::env(HOLD_CORE_REPORT)] || ![file exists $::env(HOLD_CORE_REPORT)]} {
    fail "the top needs the core's report in HOLD_CORE_REPORT"
  }
  set source [open $::env(HOLD_CORE_REPORT)]
  set core_text [read $source]
  close $source
  puts $handle ""
  puts $handle "partitions (the core's mean register arrival less the top's, ns)"
  puts $handle [format "%-10s %-6s %-5s %9s %9s %9s %9s" partition mode corner at_pin inside core_mean offset]
  foreach name $partitions {
    foreach mode {func shift} {
      foreach corner $corners {
        if {![regexp -line "^figure register_mean_ns $mode $corner (\\S+)" $core_text -> inside]} {
          fail "no register_mean_ns $mode $corner in $::env(HOLD_CORE_REPORT)"
        }
        set at_pin $pin_arrival($name,$mode,$corner)
        if {$at_pin eq ""} {
          fail "no clock arrival at $name/core_clk in $mode at $corner"
        }
        set core_mean [expr {$at_pin + $inside}]
        puts $handle [format "%-10s %-6s %-5s %9.3f %9.3f %9.3f %+9.3f" $name $mode $corner $at_pin $inside $core_mean \
          [expr {$core_mean - $register_mean($mode,$corner)}]]
      }
    }
  }

  puts $handle ""
  puts $handle "trees in shift (tck arrival over the registers of each tree, ns)"
  foreach key [lsort [array names tree_times]] {
    lassign [split $key ,] root corner
    set times $tree_times($key)
    puts $handle [format "tree %-10s %-5s %6d registers mean %.3f min %.3f max %.3f" $root $corner [llength $times] \
      [mean $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  }
}

# STRINGS
# A linear string could be the fewest delay cells of one type that give its
# delay at its bounding corner, where that saves area as well as cells.
puts $handle ""
set delay_means {}
foreach key [lsort [array names delay_values]] {
  lassign [split $key ,] master corner
  dict set delay_means $master $corner [mean $delay_values($key)]
  puts $handle [format "figure delay_cell_ns %s %s %.3f over %d cells" $master $corner [mean $delay_values($key)] \
    [llength $delay_values($key)]]
}
set lengths {}
set replaceable 0
set saved_cells 0
set saved_area 0.0
foreach string $string_rows {
  lassign $string head members linear slow fast
  dict incr lengths [llength $members]
  if {!$linear || [llength $members] < 2} {
    continue
  }
  set pin [lindex [lsearch -index 0 -inline $rows [lindex $members end]] 4]
  set corner [lindex [dict get $scenes [dict get $endpoints $pin scene]] 1]
  set delay [expr {$corner eq "slow" ? $slow : $fast}]
  if {$delay eq ""} {
    continue
  }
  set area 0.0
  foreach member $members {
    set area [expr {$area + [lindex [dict get $cells $member] 1]}]
  }
  set best ""
  dict for {master by_corner} $delay_means {
    if {![dict exists $by_corner $corner]} {
      continue
    }
    set needed [expr {max(1, int(ceil($delay / [dict get $by_corner $corner])))}]
    set needed_area [expr {$needed * [master_area [[ord::get_db] findMaster $master]]}]
    if {$best eq "" || $needed_area < [lindex $best 1]} {
      set best [list $needed $needed_area]
    }
  }
  lassign $best needed needed_area
  if {$best ne "" && $needed < [llength $members] && $needed_area < $area} {
    incr replaceable
    incr saved_cells [expr {[llength $members] - $needed}]
    set saved_area [expr {$saved_area + $area - $needed_area}]
  }
}
puts $handle "strings of padding by length: [join [lmap {length count} [lsort -integer -stride 2 -index 0 $lengths] {
  string cat "$length: $count"
}] {, }]"
puts $handle [format "figure strings_for_delay_cells %d saving %d cells %.1f um2" $replaceable $saved_cells $saved_area]
close $handle

puts "hold classes $level: report in $report_file, cells in $instances_file"
puts "HOLD CLASSES PASS $level"
