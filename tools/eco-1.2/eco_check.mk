.PHONY: core-eco-check top-eco-check

core-eco-check: $(ECO_CORE_DIR)/eco_check.log
top-eco-check: $(ECO_TOP_DIR)/eco_check.log

# ECO CHECK
# Each level's start and ECO databases are timed on 0.1.4 in sessions of
# their own, on a fresh extraction; the ECO layout must meet setup and hold,
# and no register's clock may arrive more than ECO_CLOCK_BOUND ns (a fifth of
# the hold uncertainty) from where it did, since the router may move
# clock wires that it passes.
ECO_CLOCK_BOUND ?= 0.010

# $(1): ORFS call with its Liberty settings, $(2): level folder
define eco_check
	for layout in start final; do \
	  case $$layout in start) odb=eco_start.odb; sdc=eco_start.sdc;; final) odb=6_final.odb; sdc=6_final.sdc;; esac; \
	  ( $(1) run RUN_SCRIPT=$(abspath eco/eco_check.tcl) RUN_LOG_NAME_STEM=eco_check_$$layout \
	    ECO_CHECK_ODB=$$odb ECO_CHECK_SDC=$$sdc ECO_CHECK_ARRIVALS=$(abspath $(2))/arrivals_$$layout.txt \
	    > $(abspath $(2))/eco_check_$$layout.log 2>&1 ) || { tail -20 $(2)/eco_check_$$layout.log; exit 1; }; \
	done
	python3 scripts/eco_compare.py --start $(2)/arrivals_start.txt --final $(2)/arrivals_final.txt \
	  --log $(2)/eco_check_final.log --bound $(ECO_CLOCK_BOUND) > $@.tmp; status=$$?; cat $@.tmp; test $$status -eq 0
	mv $@.tmp $@
endef

$(ECO_CORE_DIR)/eco_check.log: $(ECO_CORE_FINAL_GDS) eco/eco_check.tcl scripts/eco_compare.py
	$(call eco_check,$(ECO_CORE_ORFS) $(call eco_libs,0.1.4),$(ECO_CORE_DIR))

$(ECO_TOP_DIR)/eco_check.log: $(ECO_TOP_FINAL_GDS) eco/eco_check.tcl scripts/eco_compare.py
	$(call eco_check,$(ECO_TOP_ORFS) $(call eco_libs,0.1.4) $(call eco_top_views,0.1.4),$(ECO_TOP_DIR))


# PICTURE
# The routed top of release 1.2, drawn as the 1.1 one is.
.PHONY: top-eco-image
top-eco-image: $(ECO_TOP_DIR)/seashore_ldpc_routed.png

$(ECO_TOP_DIR)/seashore_ldpc_routed.png: $(ECO_TOP_FINAL_GDS) flow/seashore_ldpc/picture.tcl
	env QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO_TOP_DIR)/seashore_ldpc_final.def PICTURE_PNG=$@.full.png \
	  PICTURE_LEFS="$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef $(ECO_CORE_DIR)/views_0.1.4/ldpc_core.lef $(TOP_SRAM)/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef" \
	  $(OPENROAD) -no_splash -exit flow/seashore_ldpc/picture.tcl > $(ECO_TOP_DIR)/picture.log 2>&1 \
	  || { tail -20 $(ECO_TOP_DIR)/picture.log; exit 1; }
	convert $@.full.png -resize 900x900 -colors 64 $@
	rm $@.full.png
