# PIN SIDES
# West stream, clocks, resets and test pins enter on the west edge, level
# with the band between the two core rows. The north stream leaves at the
# north-east, above the output column.
set block [ord::get_db_block]
set die   [$block getDieArea]

set band_bottom [$die yMin]
set band_top    [$die yMax]
set cores_east  [$die xMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ldpc_core"} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MX"} {
    set band_top [expr {min($band_top, [$box yMin])}]
  } else {
    set band_bottom [expr {max($band_bottom, [$box yMax])}]
  }
  set cores_east [expr {max($cores_east, [$box xMax])}]
}

set west_ports [get_ports {core_clk link_clk tck core_rst_n link_rst_n trst_n
                           in_* tms tdi tdo test_mode scan_en scan_in* scan_out*}]
set north_ports [get_ports out_*]

set placed_count [expr {[llength $west_ports] + [llength $north_ports]}]
set port_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr port_count
  }
}
if {$placed_count != $port_count} {
  error "pin sides cover $placed_count of $port_count ports"
}

set_io_pin_constraint -pin_names $west_ports -region [format "left:%.2f-%.2f" \
  [ord::dbu_to_microns $band_bottom] [ord::dbu_to_microns $band_top]]
set_io_pin_constraint -pin_names $north_ports -region [format "top:%.2f-%.2f" \
  [expr {[ord::dbu_to_microns $cores_east] + 20.0}] \
  [expr {[ord::dbu_to_microns [$die xMax]] - 120.0}]]
