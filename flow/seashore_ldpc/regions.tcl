# STREAM REGISTER REGIONS
# The west stream registers stay at the west end of the band, next to the
# in_* pins, and the north stream registers with the output FIFO stay at the
# top of the north-east column, under the out_* pins. The regions hold their
# members in; other cells may use the space too.
set block [ord::get_db_block]
set die  [$block getDieArea]
set core [$block getCoreArea]

set band_bottom [$core yMin]
set band_top    [$core yMax]
set cores_east  [$core xMin]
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

proc stream_region {name patterns left bottom right top} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $left $bottom $right $top
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  utl::info FLW 931 [format "region %s holds %d cells in %.1f %.1f %.1f %.1f um" $name $members \
    [ord::dbu_to_microns $left] [ord::dbu_to_microns $bottom] \
    [ord::dbu_to_microns $right] [ord::dbu_to_microns $top]]
}

set depth [ord::microns_to_dbu 300.0]
stream_region west_stream {u_link_rx.*} \
  [$core xMin] $band_bottom [expr {[$core xMin] + $depth}] $band_top
stream_region north_stream {u_link_tx.* u_output_fifo.*} \
  [expr {$cores_east + [ord::microns_to_dbu 20.0]}] [expr {[$core yMax] - $depth}] \
  [expr {$cores_east + [ord::microns_to_dbu 20.0] + 2 * $depth}] [$core yMax]
