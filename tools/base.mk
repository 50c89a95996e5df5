# Settings that the other includes read; make reads this file first.
# core_clk's period is set once, in constraints/core_clk_period.tcl, which the
# func and bist constraints source from their own folder. Every copy of a
# constraint file that make writes elsewhere gets the period file beside it.
CORE_CLK_PERIOD_TCL := constraints/core_clk_period.tcl
CORE_CLK_PERIOD := $(shell sed -n 's/^set core_clk_period \([0-9.][0-9.]*\).*/\1/p' $(CORE_CLK_PERIOD_TCL))

# $(1): folder of the copy
sdc_period = cp $(CORE_CLK_PERIOD_TCL) $(1)/

.PHONY: period-check
period-check:
	python3 scripts/core_clk_period.py --check

# The kit's technology and cell LEF, which both levels are laid out with
# from release 1.3 on; the platform's copies are kept for the 1.1 and 1.2
# layouts, whose DEFs name its TopVia rules.
KIT_TECH_LEF := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
KIT_CELL_LEF := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef
