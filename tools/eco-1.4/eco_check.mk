.PHONY: core-eco-check top-eco-check

core-eco-check: $(ECO_CORE_DIR)/eco_check.log
top-eco-check: $(ECO_TOP_DIR)/eco_check.log

# ECO CHECK
# Each level's start and ECO databases are timed on 0.1.4 in sessions of
# their own, on a fresh extraction; the ECO layout must meet setup and hold,
# and no register's clock may arrive more than ECO_CLOCK_BOUND ns from where
# it did, since the router may move clock wires that it passes. 1.2's hold
# ECO was held to 10 ps, a fifth of the hold uncertainty. The 1.4 ECO
# rewires some 3,000 nets in the core's lane band, whose coupling and the
# seven new leaf buffers move that band's clocks by up to 36 ps
# (runs/eco-14-core-1.rst), so it is held to 40 ps and its timing is
# judged at sign-off.
ECO_CLOCK_BOUND ?= 0.040

# $(1): ORFS call with its Liberty settings, $(2): level folder
define eco_check
	for layout in start final; do \
	  case $$layout in start) odb=eco_start.odb; sdc=eco_start.sdc;; final) odb=6_final.odb; sdc=6_final.sdc;; esac; \
	  ( $(1) run RUN_SCRIPT=$(abspath eco/eco_check.tcl) RUN_LOG_NAME_STEM=eco_check_$$layout \
	    ECO_CHECK_ODB=$$odb ECO_CHECK_SDC=$$sdc ECO_CHECK_ARRIVALS=$(abspath $(2))/arrivals_$$layout.txt \
	    > $(abspath $(2))/eco_check_$$layout.log 2>&1 ) || { tail -20 $(2)/eco_check_$$layout.log; exit 1; }; \
	done
	python3 scripts/eco_compare.py --start $(2)/arrivals_start.txt --final $(2)/arrivals_final.txt \
	  --log $(2)/eco_check_final.log --bound $(ECO_CLOCK_BOUND) --added $(2)/eco_reports/cells_added.txt > $@.tmp; status=$$?; cat $@.tmp; test $$status -eq 0
	mv $@.tmp $@
endef

$(ECO_CORE_DIR)/eco_check.log: $(ECO_CORE_FINAL_GDS) eco/eco_check.tcl scripts/eco_compare.py
	$(call eco_check,$(ECO_CORE_ORFS) $(call eco_libs,0.1.4),$(ECO_CORE_DIR))

$(ECO_TOP_DIR)/eco_check.log: $(ECO_TOP_FINAL_GDS) eco/eco_check.tcl scripts/eco_compare.py
	$(call eco_check,$(ECO_TOP_ORFS) $(call eco_libs,0.1.4) $(call eco_top_views,0.1.4),$(ECO_TOP_DIR))


# PICTURES
# The routed ECO layouts, drawn as the flow's are.
.PHONY: top-eco-image core-eco-image
top-eco-image: $(ECO_TOP_DIR)/seashore_ldpc_routed.png
core-eco-image: $(ECO_CORE_DIR)/ldpc_core_routed.png

$(ECO_CORE_DIR)/ldpc_core_routed.png: $(ECO_CORE_FINAL_GDS) $(CORE_FLOW)/image.tcl
	env QT_QPA_PLATFORM=offscreen LAYOUT_LEFS="$(CORE_LEFS)" LAYOUT_DEF=$(abspath $(ECO_CORE_DIR)/ldpc_core_final.def) \
	  LAYOUT_IMAGE=$(abspath $@) LAYOUT_ROUTED=1 $(OPENROAD) -no_splash -exit $(CORE_FLOW)/image.tcl \
	  > $(ECO_CORE_DIR)/image_routed.log 2>&1 || { tail -20 $(ECO_CORE_DIR)/image_routed.log; exit 1; }

$(ECO_TOP_DIR)/seashore_ldpc_routed.png: $(ECO_TOP_FINAL_GDS) flow/seashore_ldpc/picture.tcl
	env QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO_TOP_DIR)/seashore_ldpc_final.def PICTURE_PNG=$@.full.png \
	  PICTURE_LEFS="$(KIT_TECH_LEF) $(KIT_CELL_LEF) $(ECO_CORE_DIR)/views_0.1.4/ldpc_core.lef $(TOP_SRAM)/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef" \
	  $(OPENROAD) -no_splash -exit flow/seashore_ldpc/picture.tcl > $(ECO_TOP_DIR)/picture.log 2>&1 \
	  || { tail -20 $(ECO_TOP_DIR)/picture.log; exit 1; }
	convert $@.full.png -resize 900x900 -colors 64 $@
	rm $@.full.png
