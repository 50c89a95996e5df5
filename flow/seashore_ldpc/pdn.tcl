# SUPPLY CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# TOP GRID
define_pdn_grid -name top -voltage_domains CORE

# TopMetal2 wider than 30 um needs slits (the kit's Slt.c.TM2), so the ring
# stays at that width.
add_pdn_ring -grid top -layers {TopMetal2} -widths 30.0 -spacings 5.0 \
  -core_offsets 8.0 -starts_with GROUND

add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins

# TopMetal1 straps feed the band and the north-east column, and a pair runs
# as a spine through the west gap and through each channel between cores, to
# tie the TopMetal2 straps over the cores together. Their pitch is a whole
# fraction of a core's width plus its channel, near 60 um and on the
# manufacturing grid, so that a pair lands in the middle of every gap. VDD
# comes first, next to the outer (VDD) ring, which the jumpers of the ring
# bridges then reach without crossing VSS.
set core_master [[ord::get_db] findMaster ldpc_core]
set core_step [expr {[ord::dbu_to_microns [$core_master getWidth]] + 40.0}]
set spine_width 8.0
set spine_gap   4.0
set grid_steps [expr {round($core_step / [ord::dbu_to_microns [[ord::get_db_tech] getManufacturingGrid]])}]
set spine_count [expr {round($core_step / 60.0)}]
while {$grid_steps % $spine_count != 0} {
  incr spine_count
}
set spine_pitch [expr {$core_step / $spine_count}]
set spine_offset [expr {20.0 - ($spine_width + $spine_gap) / 2.0}]
add_pdn_stripe -grid top -layer TopMetal1 -width $spine_width -spacing $spine_gap \
  -pitch $spine_pitch -offset $spine_offset -starts_with POWER -extend_to_core_ring

add_pdn_stripe -grid top -layer TopMetal2 -width 20.0 -pitch 80.0 -offset 30.0

add_pdn_connect -grid top -layers {Metal1 TopMetal1} -max_columns 4
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# DECODER CORES
# A core joins the grid only through vias from its TopMetal1 supply pins up
# to the TopMetal2 straps that cross it.
define_pdn_grid -name cores -macro -cells ldpc_core -grid_over_boundary
add_pdn_connect -grid cores -layers {TopMetal1 TopMetal2}

# STAGING SRAMS
# Metal5 straps cross the macros' upright Metal4 supply pins and reach the
# TopMetal1 straps above. They start low enough to catch the short pins at
# the macro's bottom edge.
define_pdn_grid -name srams -macro -cells {RM_IHPSG13_1P_512x32_c2_bm_bist}
add_pdn_stripe -grid srams -layer Metal5 -width 3.0 -pitch 16.0 -offset 2.0
add_pdn_connect -grid srams -layers {Metal4 Metal5}
add_pdn_connect -grid srams -layers {Metal5 TopMetal1}
