# SPARE MIX
# The cell types that covered most of the 1.4 ECO's cones here (a22oi_1 429,
# inv_1 393, o21ai_1 359, nand2_1 232, buf_1 166, nor2_1 162), with a
# stronger buffer for long new wires and the design's scan flop twice.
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
# The clusters cover every row, not only the placed logic: repair can buffer
# a long wire through rows that hold no logic, and one such buffer in the
# empty east rows of the 1.6 core lay 237 um from the nearest cluster.
set spare_cover rows
# The grid's points lie within pitch / sqrt(3), 162 um, of every point to
# cover, and a cluster moved 15 um on both axes off its grid point stays within
# the 185 um reach.
set spare_grid_pitch 280.0
source [file join [file dirname [info script]] .. spare_clusters.tcl]

# SCAN STITCH
# After the spares, so that their flops join the chains.
source [file join [file dirname [info script]] scan_stitch.tcl]
