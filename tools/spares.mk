# SPARE CELLS
# Each level's final layout, with at least 1% of the cells that synthesis
# gave it as spare gates. Either DEF can be named on the command line.
SPARES_CORE_DEF ?= $(CORE_FINAL_DEF)
SPARES_TOP_DEF ?= $(TOP_FINAL_DEF)
SPARES_CORE_LOG ?= $(CORE_DIR)/synth/synth.log
SPARES_TOP_LOG ?= $(TOP_DIR)/synth/synth.log

.PHONY: own-spares
own-spares:
	@failed=0; \
	python3 scripts/check_spares.py --level ldpc_core --def $(SPARES_CORE_DEF) --synth-log $(SPARES_CORE_LOG) \
	  $(foreach lef,$(CORE_LEFS),--lef $(lef)) || failed=1; \
	python3 scripts/check_spares.py --level seashore_ldpc --def $(SPARES_TOP_DEF) --synth-log $(SPARES_TOP_LOG) \
	  $(foreach lef,$(CORE_LEFS) $(TOP_CORE_DIR)/ldpc_core.lef,--lef $(lef)) || failed=1; \
	test $$failed -eq 0

# PICTURES
# Each level's routed layout with its spare clusters marked: OpenROAD draws
# the die, scripts/spares_picture.py marks the clusters. The pictures in
# runs/ are written by this target.
SPARES_PICTURE_LEFS = $(KIT_TECH_LEF) $(KIT_CELL_LEF)
SPARES_CORE_MACRO_LEFS = $(foreach size,1024x64 2048x64 512x32,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_$(size)_c2_bm_bist.lef)
SPARES_TOP_MACRO_LEFS = $(TOP_CORE_DIR)/ldpc_core.lef $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef

# $(1): DEF, $(2): LEFs, $(3): um a pixel, $(4): size, $(5): output
define spares_picture
	env QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(1) PICTURE_PNG=$(5).full.png PICTURE_RESOLUTION=$(3) \
	  PICTURE_LEFS="$(SPARES_PICTURE_LEFS) $(2)" $(OPENROAD) -no_splash -exit flow/spares_picture.tcl > $(5).log 2>&1 \
	  || { tail -20 $(5).log; exit 1; }
	python3 scripts/spares_picture.py --def $(1) --picture $(5).full.png --resolution $(3) --size $(4) --out $(5)
	rm $(5).full.png
endef

.PHONY: spares-pictures
spares-pictures:
	$(call spares_picture,$(CORE_FINAL_DEF),$(SPARES_CORE_MACRO_LEFS),1.0,700,runs/ldpc_core_routed.png)
	$(call spares_picture,$(TOP_DIR)/seashore_ldpc_routed.def,$(SPARES_TOP_MACRO_LEFS),2.0,900,runs/seashore_ldpc_routed.png)
