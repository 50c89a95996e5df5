# A small stand-in for the odb calls that the ECO patch script makes, so that
# the test can source the generated script in a plain tclsh.
# Usage: tclsh odb_mock.tcl DATABASE.tcl PATCH.tcl OUT.v

namespace eval mock {
  variable serial 0
  variable masters [dict create]
  variable insts [dict create]
  variable nets [dict create]
  variable ports [dict create]
  variable port_order {}
  variable module top
}

# DATABASE
proc mock_module {name} { set ::mock::module $name }

proc mock_master {name type pins} {
  lappend pins VDD INOUT POWER VSS INOUT GROUND
  dict set ::mock::masters $name [dict create type $type pins $pins]
  interp alias {} master:$name {} mock::master $name
}

proc mock_net {name {special 0} {type SIGNAL}} {
  set id [incr ::mock::serial]
  dict set ::mock::nets $id [dict create name $name special $special type $type]
  interp alias {} net:$id {} mock::net $id
  return net:$id
}

proc mock_port {name direction net} {
  dict set ::mock::ports $name [dict create direction $direction net [mock::net_id $net]]
  lappend ::mock::port_order $name
  interp alias {} bterm:$name {} mock::bterm $name
}

proc mock_inst {name master pins {supply 1}} {
  set id [incr ::mock::serial]
  set conns [dict create]
  foreach {pin net} $pins { dict set conns $pin [mock::net_id $net] }
  foreach {pin io type} [expr {$supply ? [dict get $::mock::masters $master pins] : {}}] {
    if {$type eq "POWER"} { dict set conns $pin [mock::net_id VDD] }
    if {$type eq "GROUND"} { dict set conns $pin [mock::net_id VSS] }
  }
  dict set ::mock::insts $id [dict create name $name master $master conns $conns]
  interp alias {} inst:$id {} mock::inst $id
  return inst:$id
}

proc mock::net_id {name} {
  dict for {id net} $::mock::nets {
    if {[dict get $net name] eq $name} { return $id }
  }
  error "mock: no net $name"
}

proc mock::same {first second} {
  expr {[string map {\\ {}} $first] eq [string map {\\ {}} $second]}
}

# OBJECTS
proc mock::block {method args} {
  switch $method {
    findInst {
      dict for {id inst} $::mock::insts {
        if {[mock::same [dict get $inst name] [lindex $args 0]]} { return inst:$id }
      }
      return NULL
    }
    findNet {
      dict for {id net} $::mock::nets {
        if {[dict get $net name] eq [lindex $args 0]} { return net:$id }
      }
      return NULL
    }
    findBTerm {
      if {[dict exists $::mock::ports [lindex $args 0]]} { return bterm:[lindex $args 0] }
      return NULL
    }
    getNets { return [lmap id [dict keys $::mock::nets] { string cat net: $id }] }
    getInsts { return [lmap id [dict keys $::mock::insts] { string cat inst: $id }] }
  }
  error "mock: block $method"
}

proc mock::db {method name} {
  if {$method ne "findMaster"} { error "mock: db $method" }
  if {[dict exists $::mock::masters $name]} { return master:$name }
  return NULL
}

proc mock::master {name method} {
  switch $method {
    getName { return $name }
    getType { return [dict get $::mock::masters $name type] }
  }
  error "mock: master $method"
}

proc mock::mterm {master pin method} {
  foreach {name io type} [dict get $::mock::masters $master pins] {
    if {$name ne $pin} { continue }
    switch $method {
      getName { return $pin }
      getIoType { return $io }
      getSigType { return $type }
    }
  }
  error "mock: mterm $master $pin $method"
}

proc mock::inst {id method args} {
  if {![dict exists $::mock::insts $id]} { error "mock: instance $id was destroyed" }
  set inst [dict get $::mock::insts $id]
  set master [dict get $inst master]
  switch $method {
    getName { return [dict get $inst name] }
    getMaster { return master:$master }
    findITerm {
      set pin [lindex $args 0]
      foreach {name io type} [dict get $::mock::masters $master pins] {
        if {$name eq $pin} { return [mock::iterm_handle $id $pin] }
      }
      return NULL
    }
    getITerms {
      set result {}
      foreach {name io type} [dict get $::mock::masters $master pins] {
        lappend result [mock::iterm_handle $id $name]
      }
      return $result
    }
  }
  error "mock: instance $method"
}

proc mock::iterm_handle {id pin} {
  set handle iterm:$id:$pin
  if {[info commands $handle] eq ""} { interp alias {} $handle {} mock::iterm $id $pin }
  return $handle
}

proc mock::iterm {id pin method args} {
  if {![dict exists $::mock::insts $id]} { error "mock: instance $id was destroyed" }
  set master [dict get $::mock::insts $id master]
  switch $method {
    getInst { return inst:$id }
    getMTerm {
      set handle mterm:$master:$pin
      if {[info commands $handle] eq ""} { interp alias {} $handle {} mock::mterm $master $pin }
      return $handle
    }
    getNet {
      if {[dict exists $::mock::insts $id conns $pin]} { return net:[dict get $::mock::insts $id conns $pin] }
      return NULL
    }
    connect {
      if {[dict exists $::mock::insts $id conns $pin]} { error "mock: $pin of $id is connected already" }
      dict set ::mock::insts $id conns $pin [string range [lindex $args 0] 4 end]
      return
    }
    disconnect {
      dict unset ::mock::insts $id conns $pin
      return
    }
  }
  error "mock: iterm $method"
}

proc mock::net {id method args} {
  if {![dict exists $::mock::nets $id]} { error "mock: net $id was destroyed" }
  switch $method {
    getName { return [dict get $::mock::nets $id name] }
    isSpecial { return [dict get $::mock::nets $id special] }
    getSigType { return [dict get $::mock::nets $id type] }
    getITerms {
      set result {}
      dict for {inst_id inst} $::mock::insts {
        dict for {pin net} [dict get $inst conns] {
          if {$net == $id} { lappend result [mock::iterm_handle $inst_id $pin] }
        }
      }
      return $result
    }
    getBTerms {
      set result {}
      dict for {name port} $::mock::ports {
        if {[dict get $port net] == $id} { lappend result bterm:$name }
      }
      return $result
    }
  }
  error "mock: net $method"
}

proc mock::bterm {name method args} {
  switch $method {
    getName { return $name }
    getNet {
      set id [dict get $::mock::ports $name net]
      return [expr {$id eq "" ? "NULL" : "net:$id"}]
    }
    disconnect { dict set ::mock::ports $name net {}; return }
    connect { dict set ::mock::ports $name net [string range [lindex $args 0] 4 end]; return }
  }
  error "mock: bterm $method"
}

namespace eval odb {}

proc odb::dbInst_create {block master name} {
  return [mock_inst $name [string range $master 7 end] {} 0]
}

proc odb::dbNet_create {block name} {
  return [mock_net $name]
}

proc odb::dbInst_destroy {handle} {
  dict unset ::mock::insts [string range $handle 5 end]
}

proc odb::dbNet_destroy {handle} {
  set id [string range $handle 4 end]
  dict for {inst_id inst} $::mock::insts {
    dict for {pin net} [dict get $inst conns] {
      if {$net == $id} { error "mock: net $id still has pins" }
    }
  }
  dict unset ::mock::nets $id
}

# NETLIST OUT
proc mock::identifier {name} {
  if {[string first \\ $name] >= 0} { return "\\[string map {\\ {}} $name] " }
  if {[regexp {^[A-Za-z_][A-Za-z0-9_$]*(\[[0-9]+\])?$} $name]} { return $name }
  return "\\$name "
}

proc mock::write_verilog {path} {
  set out [open $path w]
  set buses [dict create]
  dict for {name port} $::mock::ports {
    if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base bit]} { dict lappend buses $base $bit }
  }
  set names {}
  foreach name $::mock::port_order {
    set base [regsub {\[[0-9]+\]$} $name {}]
    if {$base ni $names} { lappend names $base }
  }
  puts $out "module $::mock::module ([join $names {, }]);"
  set declared {}
  foreach name $::mock::port_order {
    set base [regsub {\[[0-9]+\]$} $name {}]
    if {$base in $declared} { continue }
    lappend declared $base
    set direction [string tolower [dict get $::mock::ports $name direction]]
    if {[dict exists $buses $base]} {
      set bits [lsort -integer [dict get $buses $base]]
      puts $out " $direction \[[lindex $bits end]:[lindex $bits 0]\] $base;"
    } else {
      puts $out " $direction $base;"
    }
  }
  set wires [dict create]
  dict for {id net} $::mock::nets {
    set name [dict get $net name]
    if {[dict get $net special] || [dict exists $::mock::ports $name]} { continue }
    if {[regexp {^([A-Za-z_][A-Za-z0-9_]*)\[([0-9]+)\]$} $name -> base bit]} {
      dict lappend wires $base $bit
    } else {
      puts $out " wire [mock::identifier $name];"
    }
  }
  dict for {base bits} $wires {
    set bits [lsort -integer $bits]
    puts $out " wire \[[lindex $bits end]:[lindex $bits 0]\] $base;"
  }
  dict for {id inst} $::mock::insts {
    set master [dict get $inst master]
    set conns [dict get $inst conns]
    set groups [dict create]
    foreach {pin io type} [dict get $::mock::masters $master pins] {
      if {$type in {POWER GROUND}} { continue }
      set base [regsub {\[[0-9]+\]$} $pin {}]
      set net [expr {[dict exists $conns $pin] ? [mock::identifier [dict get $::mock::nets [dict get $conns $pin] name]] : ""}]
      dict lappend groups $base $net
    }
    set pins {}
    dict for {base list} $groups {
      if {[llength $list] == 1} {
        if {[lindex $list 0] ne ""} { lappend pins ".$base\([lindex $list 0]\)" }
      } else {
        lappend pins ".$base\(\{[join $list {, }]\}\)"
      }
    }
    puts $out " $master [mock::identifier [dict get $inst name]] ([join $pins {, }]);"
  }
  dict for {name port} $::mock::ports {
    set net [dict get $port net]
    if {$net ne "" && [dict get $::mock::nets $net name] ne $name} {
      puts $out " assign [mock::identifier $name] = [mock::identifier [dict get $::mock::nets $net name]];"
    }
  }
  puts $out "endmodule"
  close $out
}

lassign $argv database patch verilog
mock_net VDD 1 POWER
mock_net VSS 1 GROUND
source $database
interp alias {} mock_block {} mock::block
interp alias {} mock_db {} mock::db
set ::block mock_block
set ::db mock_db
# The flow sources its hooks inside a proc, so the patch must not lean on top-level variables.
proc apply_patch {path} {
  source $path
}
apply_patch $patch
mock::write_verilog $verilog
puts "mock: added [llength $::eco_added_insts], removed [llength $::eco_removed_insts], diodes [llength $::eco_removed_diodes]"
