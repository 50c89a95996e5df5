# SCAN ORDER BY CLOCK LEAF
# The chains are stitched by location before the tree exists, so a shift hop
# often joins flops on different leaves, and each hop whose capture leaf is
# later than its launch leaf needs hold padding. Once the tree is built, the
# flops between two fixed ends of every run of direct flop-to-flop hops are
# put in order again, leaf by leaf. The ends of a run stay where they are,
# so ports, partition pins and lockup latches keep their neighbours, and a
# run is only reordered within one clock root.

proc scan_order_driver {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc scan_order_is_flop {inst} {
  string match sg13g2_sdf* [[$inst getMaster] getName]
}

# The clock port or macro pin behind a leaf, through buffers, inverters,
# clock gates and the functional side of clock muxes.
proc scan_order_root {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [scan_order_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    switch -glob [[$inst getMaster] getName] {
      sg13g2_mux2* {set net [[$inst findITerm A0] getNet]}
      sg13g2_slgcp* - sg13g2_lgcp* {set net [[$inst findITerm CLK] getNet]}
      sg13g2_buf* - sg13g2_inv* {set net [[$inst findITerm A] getNet]}
      default {return "[$inst getName]/[$driver getMTerm]"}
    }
  }
  return ""
}

proc scan_order_leaf {inst} {
  set net [[$inst findITerm CLK] getNet]
  expr {$net eq "NULL" ? "" : [$net getName]}
}

# The flop after each flop in its chain, by direct Q to SCD hops.
proc scan_order_runs {block} {
  set next {}
  set has_previous {}
  foreach inst [$block getInsts] {
    if {![scan_order_is_flop $inst]} {
      continue
    }
    set driver [scan_order_driver [[$inst findITerm SCD] getNet]]
    if {$driver ne "" && [[$driver getMTerm] getName] eq "Q" && [scan_order_is_flop [$driver getInst]]} {
      dict set next [[$driver getInst] getName] [$inst getName]
      dict set has_previous [$inst getName] 1
    }
  }
  set runs {}
  dict for {name successor} $next {
    if {[dict exists $has_previous $name]} {
      continue
    }
    set run [list $name]
    while {[dict exists $next [lindex $run end]]} {
      lappend run [dict get $next [lindex $run end]]
      if {[llength $run] > 100000} {
        utl::error FLW 960 "Scan run from $name does not end"
      }
    }
    lappend runs $run
  }
  return $runs
}

proc scan_order_hops {block run} {
  set crossing 0
  for {set index 1} {$index < [llength $run]} {incr index} {
    set previous [scan_order_leaf [$block findInst [lindex $run [expr {$index - 1}]]]]
    if {$previous ne [scan_order_leaf [$block findInst [lindex $run $index]]]} {
      incr crossing
    }
  }
  return $crossing
}

# The clock arrival of a leaf at slow, from its first flop.
proc scan_order_arrival {inst} {
  with_output_to_variable report [list report_arrival -scene slow -digits 4 [get_pins [$inst getName]/CLK]]
  if {[regexp {\) r (-?[0-9.]+):(-?[0-9.]+)} $report -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  return 0.0
}

# Interior flops grouped by leaf, the groups in the order of their mean
# place in the old run. Within each window of a few neighbouring groups the
# latest leaf goes first, so that most hops between leaves launch on a later
# clock than they capture on and need no hold padding; each group keeps its
# old order.
proc scan_order_segment {block segment} {
  if {[llength $segment] < 4} {
    return $segment
  }
  set interior [lrange $segment 1 end-1]
  set groups {}
  set index 0
  foreach name $interior {
    dict lappend groups [scan_order_leaf [$block findInst $name]] [list $index $name]
    incr index
  }
  set keyed {}
  dict for {leaf members} $groups {
    set sum 0.0
    foreach member $members {
      set sum [expr {$sum + [lindex $member 0]}]
    }
    set names [lmap member $members {lindex $member 1}]
    lappend keyed [list [expr {$sum / [llength $members]}] $names \
      [scan_order_arrival [$block findInst [lindex $names 0]]]]
  }
  set placed [lsort -real -index 0 $keyed]
  set order [list [lindex $segment 0]]
  for {set first 0} {$first < [llength $placed]} {incr first $::scan_order_window} {
    set window [lrange $placed $first [expr {$first + $::scan_order_window - 1}]]
    foreach group [lsort -real -decreasing -index 2 $window] {
      lappend order {*}[lindex $group 1]
    }
  }
  lappend order [lindex $segment end]
}

set ::scan_order_window 12

proc scan_order_by_leaf {} {
  set block [ord::get_db_block]
  set runs [scan_order_runs $block]
  set flops 0
  set before 0
  set after 0
  foreach run $runs {
    incr flops [llength $run]
    incr before [scan_order_hops $block $run]

    # SEGMENTS OF ONE CLOCK ROOT
    set segments {}
    set segment {}
    set root ""
    foreach name $run {
      set flop_root [scan_order_root [[[$block findInst $name] findITerm CLK] getNet]]
      if {$flop_root eq ""} {
        utl::error FLW 961 "No clock root found for scan flop $name"
      }
      if {[llength $segment] && $flop_root ne $root} {
        lappend segments $segment
        set segment {}
      }
      set root $flop_root
      lappend segment $name
    }
    lappend segments $segment

    set order {}
    foreach segment $segments {
      lappend order {*}[scan_order_segment $block $segment]
    }
    if {[lsort $order] ne [lsort $run]} {
      utl::error FLW 962 "Scan reorder lost flops of the run from [lindex $run 0]"
    }

    # RESTITCH
    for {set index 1} {$index < [llength $order]} {incr index} {
      set source [$block findInst [lindex $order [expr {$index - 1}]]]
      set sink [$block findInst [lindex $order $index]]
      set net [[$source findITerm Q] getNet]
      set shift_in [$sink findITerm SCD]
      if {[$shift_in getNet] ne $net} {
        $shift_in disconnect
        $shift_in connect $net
      }
    }
    incr after [scan_order_hops $block $order]
  }
  utl::info FLW 963 "Scan order by leaf: $flops flops in [llength $runs] runs, hops across leaves $before before, $after after"
}
