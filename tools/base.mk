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

# Standard-cell Liberty of each revision: the kit's 0.1.4, of record, and the
# flow platform's 0.1.3, on which both levels are also timed.
KIT_CELL_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
PLATFORM_CELL_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
revision_cells = $(if $(filter 0.1.4,$(1)),$(KIT_CELL_LIBS),$(PLATFORM_CELL_LIBS))

# The flow's Liberty variables with the standard cells of revision $(1); the
# macros' libraries stay as each level's configuration names them.
revision_libs = SLOW_LIB_FILES='$(call revision_cells,$(1))/sg13g2_stdcell_slow_1p08V_125C.lib $$(ADDITIONAL_SLOW_LIBS)' \
  FAST_LIB_FILES='$(call revision_cells,$(1))/sg13g2_stdcell_fast_1p32V_m40C.lib $$(ADDITIONAL_FAST_LIBS)' \
  TYP_LIB_FILES='$(call revision_cells,$(1))/sg13g2_stdcell_typ_1p20V_25C.lib $$(ADDITIONAL_TYP_LIBS)'
