# Release 1.2: a timing ECO on copies of the routed 1.1 databases, core first,
# then top. Each level's ECO works in a folder of its own, so no input of a
# 1.1 stage changes. laypnr runs the ECO script eco/hold_eco.tcl through the
# flow's "run" target, with the flow's Liberty variables set to the kit's
# standard cells (revision 0.1.4), and the hold repair of
# tools/routed_hold_eco.tcl. The flow's own final and GDS steps then write
# the database, DEF, netlist, parasitics and GDS.

ECO_THREADS ?= 8
ECO_CORE_DIR := build/ldpc_core_eco
ECO_TOP_DIR := build/seashore_ldpc_eco
ECO_CORE_RESULTS := $(ECO_CORE_DIR)/results/base
ECO_TOP_RESULTS := $(ECO_TOP_DIR)/results/base
ECO_CORE_FINAL_GDS := $(ECO_CORE_DIR)/ldpc_core_final.gds
ECO_TOP_FINAL_GDS := $(ECO_TOP_DIR)/seashore_ldpc_final.gds

# Standard-cell Liberty of each revision
ECO_KIT_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
ECO_PLATFORM_CELLS := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
ECO_REVISIONS := 0.1.4 0.1.3
eco_cells = $(if $(filter 0.1.4,$(1)),$(ECO_KIT_CELLS),$(ECO_PLATFORM_CELLS))

# The flow's Liberty variables with the standard cells of revision $(1); the
# macros' libraries stay as each level's configuration names them.
eco_libs = SLOW_LIB_FILES='$(call eco_cells,$(1))/sg13g2_stdcell_slow_1p08V_125C.lib $$(ADDITIONAL_SLOW_LIBS)' \
  FAST_LIB_FILES='$(call eco_cells,$(1))/sg13g2_stdcell_fast_1p32V_m40C.lib $$(ADDITIONAL_FAST_LIBS)' \
  TYP_LIB_FILES='$(call eco_cells,$(1))/sg13g2_stdcell_typ_1p20V_25C.lib $$(ADDITIONAL_TYP_LIBS)'

ECO_CORE_ORFS = env SDC_TEST_PINS=free $(MAKE) --no-print-directory -C $(ECO_CORE_DIR) \
  -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(CORE_FLOW)/config.mk) \
  WORK_HOME=$(abspath $(ECO_CORE_DIR)) RESULTS_DIR=$(abspath $(ECO_CORE_RESULTS)) \
  LOG_DIR=$(abspath $(ECO_CORE_DIR)/logs/base) REPORTS_DIR=$(abspath $(ECO_CORE_DIR)/reports/base) \
  OBJECTS_DIR=$(abspath $(ECO_CORE_DIR)/objects/base) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(ECO_THREADS) \
  SYNTH_NETLIST_FILES=$(abspath $(CORE_NETLIST)) HOLD_MODES_TCL=$(abspath $(CORE_FLOW)/modes.tcl) \
  CORE_FUNC_SDC=$(abspath $(CORE_SDC)) CORE_SHIFT_SDC=$(abspath constraints/ldpc_core_shift.sdc) \
  ECO_REPAIR_TCL=$(abspath tools/routed_hold_eco.tcl)

# The top reads the views of the core's ECO, of the revision that it times.
eco_top_views = ADDITIONAL_LEFS="$(abspath $(ECO_CORE_DIR)/views_$(1)/ldpc_core.lef) $(TOP_SRAM)/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef" \
  ADDITIONAL_SLOW_LIBS="$(abspath $(ECO_CORE_DIR)/views_$(1)/ldpc_core_slow.lib) $(TOP_SRAM)/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib" \
  ADDITIONAL_FAST_LIBS="$(abspath $(ECO_CORE_DIR)/views_$(1)/ldpc_core_fast.lib) $(TOP_SRAM)/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_fast_1p32V_m55C.lib" \
  ADDITIONAL_TYP_LIBS="$(abspath $(ECO_CORE_DIR)/views_$(1)/ldpc_core_typ.lib) $(TOP_SRAM)/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib"

ECO_TOP_ORFS = cd $(ECO_TOP_DIR) && env SDC_TEST_PINS=free $(MAKE) --no-print-directory \
  -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(TOP_FLOW)/config.mk) \
  WORK_HOME=$(abspath $(ECO_TOP_DIR)) RESULTS_DIR=$(abspath $(ECO_TOP_RESULTS)) \
  LOG_DIR=$(abspath $(ECO_TOP_DIR)/logs/base) REPORTS_DIR=$(abspath $(ECO_TOP_DIR)/reports/base) \
  OBJECTS_DIR=$(abspath $(ECO_TOP_DIR)/objects/base) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(ECO_THREADS) \
  SYNTH_NETLIST_FILES=$(abspath $(TOP_NETLIST)) TOP_FLOW_SDC=$(abspath $(TOP_FLOW_SDC)) \
  TOP_FUNC_SDC=$(abspath $(TOP_SDC)) TOP_SHIFT_SDC=$(abspath $(TOP_SHIFT_SDC)) TOP_FLOW_DIR=$(abspath $(TOP_FLOW)) \
  HOLD_MODES_TCL=$(abspath $(TOP_FLOW)/modes.tcl) ECO_REPAIR_TCL=$(abspath tools/routed_hold_eco.tcl)

ECO_INPUTS := eco/hold_eco.tcl tools/routed_hold_eco.tcl tools/eco.mk

.PHONY: core-eco core-eco-views top-eco eco eco-clean

core-eco: $(ECO_CORE_FINAL_GDS)
core-eco-views: $(ECO_CORE_DIR)/views.done
top-eco: $(ECO_TOP_FINAL_GDS)
eco: top-eco

# $(1): log of the ECO script
define eco_summary
	grep -hE '^eco: |hold_eco: (before|after)|DRT-0199|ANT-000[12]' $(1) | grep -v 'start cell .* changed' | tail -12
endef

# CORE
$(ECO_CORE_DIR)/eco.key: $(CORE_FINAL_GDS) FORCE
	$(call core_key,$(CORE_FINAL_DEF) $(CORE_FINAL_GDS) $(ECO_INPUTS) $(CORE_FLOW)/modes.tcl $(CORE_SDC) \
	  constraints/ldpc_core_shift.sdc,$(ECO_KIT_CELLS))

$(ECO_CORE_FINAL_GDS): $(ECO_CORE_DIR)/eco.key
	rm -rf $(ECO_CORE_DIR)/results $(ECO_CORE_DIR)/logs $(ECO_CORE_DIR)/reports $(ECO_CORE_DIR)/objects $(ECO_CORE_DIR)/views*
	mkdir -p $(ECO_CORE_RESULTS)
	cp $(CORE_RESULTS)/6_final.odb $(ECO_CORE_RESULTS)/eco_start.odb
	cp $(CORE_RESULTS)/6_final.sdc $(ECO_CORE_RESULTS)/eco_start.sdc
	cp $(CORE_RESULTS)/5_route.sdc $(CORE_RESULTS)/1_2_yosys.v $(CORE_RESULTS)/1_2_yosys.sdc $(ECO_CORE_RESULTS)/
	$(ECO_CORE_ORFS) $(call eco_libs,0.1.4) run RUN_SCRIPT=$(abspath eco/hold_eco.tcl) RUN_LOG_NAME_STEM=5_4_eco \
	  ECO_START_ODB=eco_start.odb ECO_START_SDC=eco_start.sdc > $(ECO_CORE_DIR)/eco.log 2>&1 \
	  || { tail -30 $(ECO_CORE_DIR)/eco.log; exit 1; }
	$(call eco_summary,$(ECO_CORE_DIR)/eco.log)
	test -s $(ECO_CORE_RESULTS)/5_route.odb
	$(ECO_CORE_ORFS) $(call eco_libs,0.1.4) do-finish
	$(ECO_CORE_ORFS) do-gds
	cp $(ECO_CORE_RESULTS)/6_final.def $(ECO_CORE_DIR)/ldpc_core_final.def
	cp $(ECO_CORE_RESULTS)/6_final.v $(ECO_CORE_DIR)/ldpc_core_final.v
	cp $(ECO_CORE_RESULTS)/6_final.gds $@

# Timing views of the ECO core on each revision, one corner a session, from
# the constraints without the driving cell, as for 1.1. The abstract must be
# the one the 1.1 top was laid out with.
$(ECO_CORE_DIR)/views.done: $(ECO_CORE_FINAL_GDS) $(CORE_FLOW)/abstract.tcl $(CORE_SDC)
	for revision in $(ECO_REVISIONS); do \
	  mkdir -p $(ECO_CORE_DIR)/views_$$revision; \
	  grep -v '^set_driving_cell' $(CORE_SDC) > $(ECO_CORE_DIR)/views_$$revision/ldpc_core_views.sdc; \
	done
	$(foreach revision,$(ECO_REVISIONS),for corner in slow fast typ; do \
	  $(ECO_CORE_ORFS) $(call eco_libs,$(revision)) run RUN_SCRIPT=$(abspath $(CORE_FLOW)/abstract.tcl) \
	    RUN_LOG_NAME_STEM=abstract_$(revision)_$$corner CORNERS=$$corner ABSTRACT_SOURCE=6_final \
	    ABSTRACT_SDC=$(abspath $(ECO_CORE_DIR)/views_$(revision))/ldpc_core_views.sdc \
	    ABSTRACT_DIR=$(abspath $(ECO_CORE_DIR)/views_$(revision)) \
	    > $(ECO_CORE_DIR)/views_$(revision)/abstract_$$corner.log 2>&1 \
	    || { tail -30 $(ECO_CORE_DIR)/views_$(revision)/abstract_$$corner.log; exit 1; }; \
	done;)
	for revision in $(ECO_REVISIONS); do \
	  grep -h '^read_liberty .*stdcell' $(ECO_CORE_DIR)/views_$$revision/abstract_*.log; \
	  cmp $(ECO_CORE_DIR)/views_$$revision/ldpc_core.lef $(CORE_DIR)/abstract/ldpc_core.lef \
	    || { echo "the ECO changed the core's abstract"; exit 1; }; \
	done
	touch $@

# TOP
# The top's 1.1 names are set by top.mk, which make reads after this file.
.SECONDEXPANSION:
$(ECO_TOP_DIR)/eco.key: $$(TOP_FINAL_GDS) $(ECO_CORE_DIR)/views.done FORCE
	$(call core_key,$(TOP_FINAL_DEF) $(TOP_FINAL_GDS) $(ECO_CORE_FINAL_GDS) $(ECO_INPUTS) $(TOP_FLOW)/modes.tcl \
	  $(TOP_SDC) $(TOP_SHIFT_SDC) $(wildcard $(ECO_CORE_DIR)/views_0.1.4/ldpc_core_*.lib),$(ECO_KIT_CELLS))

$(ECO_TOP_FINAL_GDS): $(ECO_TOP_DIR)/eco.key
	rm -rf $(ECO_TOP_DIR)/results $(ECO_TOP_DIR)/logs $(ECO_TOP_DIR)/reports $(ECO_TOP_DIR)/objects
	mkdir -p $(ECO_TOP_RESULTS)
	cp $(TOP_RESULTS)/6_final.odb $(ECO_TOP_RESULTS)/eco_start.odb
	cp $(TOP_RESULTS)/6_final.sdc $(ECO_TOP_RESULTS)/eco_start.sdc
	cp $(TOP_RESULTS)/5_route.sdc $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_2_yosys.sdc $(ECO_TOP_RESULTS)/
	cp $(TOP_FLOW_SDC) $(ECO_TOP_DIR)/
	$(ECO_TOP_ORFS) $(call eco_libs,0.1.4) $(call eco_top_views,0.1.4) run RUN_SCRIPT=$(abspath eco/hold_eco.tcl) \
	  RUN_LOG_NAME_STEM=5_4_eco ECO_START_ODB=eco_start.odb ECO_START_SDC=eco_start.sdc \
	  > $(abspath $(ECO_TOP_DIR))/eco.log 2>&1 || { tail -30 $(ECO_TOP_DIR)/eco.log; exit 1; }
	$(call eco_summary,$(ECO_TOP_DIR)/eco.log)
	test -s $(ECO_TOP_RESULTS)/5_route.odb
	$(ECO_TOP_ORFS) $(call eco_libs,0.1.4) $(call eco_top_views,0.1.4) do-finish PWR_NETS_VOLTAGES= GND_NETS_VOLTAGES=
	env LAYOUT_ODB=$(ECO_TOP_RESULTS)/6_final.odb LAYOUT_DEF=$(ECO_TOP_DIR)/seashore_ldpc_final.def \
	  $(TOP_LAYPNR) $(TOP_FLOW)/write_def.tcl
	cp $(ECO_TOP_RESULTS)/6_final.v $(ECO_TOP_DIR)/seashore_ldpc_final.v
	$(ECO_TOP_ORFS) $(call eco_top_views,0.1.4) do-gds \
	  ADDITIONAL_GDS="$(TOP_SRAM)/gds/RM_IHPSG13_1P_512x32_c2_bm_bist.gds $(abspath $(ECO_CORE_FINAL_GDS))"
	cp $(ECO_TOP_RESULTS)/6_final.gds $@

eco-clean:
	rm -rf $(ECO_CORE_DIR) $(ECO_TOP_DIR)
