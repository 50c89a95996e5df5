# MUXED TREES WITH THE TEST PINS FREE
# With test_mode free, tck reaches every register behind the clock muxes as
# well as its own functional clock. Paths that start on one of these clocks
# and end on the other there occur in no mode: in shift both ends run on
# tck, in functional use neither does. They are cut in the layout flow's
# view only, which synthesis and placement read, where they would otherwise
# steer both.

# No link_clk data reaches a register on the raw tck branch, because the
# link_clk chain ends on core_clk flops.
set_false_path -from [get_clocks link_clk] -to [get_clocks tck]

# Chain 1's lockup latch between its link_clk and core_clk flops opens on
# the link_clk tree, so in the flow view tck launches through it into core_clk.
# The latch exists once the chains are stitched.
set lockup_outputs [get_pins -quiet scan_lockup_mid_*/Q]
if {[llength $lockup_outputs]} {
  set_false_path -from [get_clocks tck] -through $lockup_outputs -to [get_clocks core_clk]
}
