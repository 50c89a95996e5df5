# PERIOD OF CORE_CLK
# The one place that sets core_clk's period, in ns. The func and bist
# constraints of both levels source this file, the layout flow and the
# testbench runs read it through make, and scripts/core_clk_period.py writes
# it into the design descriptions (designs/*.json) and checks them.
# Release 1.3 is the 100 MHz speed grade (doc/plan.rst, section Release 1.3);
# releases 1.1 and 1.2 ran at 11.36 ns (88 MHz).
set core_clk_period 10.0
