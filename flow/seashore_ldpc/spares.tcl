# SPARE MIX
# The core's mix: the top's 1.4 ECO added mostly the same types (inv_1 159,
# buf_1 154, buf_2 99, a22oi_1 73, nand2_1 65, nor2_1 64, o21ai_1 37), and
# its buffers are covered by the buf_4.
set spare_mix {
  sg13g2_inv_1 2
  sg13g2_nand2_1 2
  sg13g2_nor2_1 2
  sg13g2_a22oi_1 2
  sg13g2_o21ai_1 2
  sg13g2_a21oi_1 1
  sg13g2_xnor2_1 1
  sg13g2_mux2_1 1
  sg13g2_buf_4 1
  sg13g2_sdfrbpq_1 2
}
set spare_clock_port core_clk
# The clusters cover every row, because repair buffers long wires through the
# output column's empty rows: in 1.4, 63 cells lay up to 385 um from
# clusters over the placed cells.
set spare_cover rows
# The grid's points lie within pitch / sqrt(3), 162 um, of every point to
# cover, and a cluster moved 15 um on both axes off its grid point stays within
# the 185 um reach.
set spare_grid_pitch 280.0
# The staging SRAMs' pins face crowded wiring: a cluster beside them pushed
# global route over its tracks there.
set ::spare_sram_clearance 60.0
source [file join [file dirname [info script]] .. spare_clusters.tcl]

# SCAN STITCH
# After the spares, so that their flops join the core_clk chain.
source [file join [file dirname [info script]] scan_stitch.tcl]
