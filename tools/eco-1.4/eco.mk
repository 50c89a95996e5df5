# Release 1.4: the functional ECO of the min-sum offset on copies of the
# routed 1.3 databases, core first, then top. Each level's ECO works in a
# folder of its own, so no input of a 1.3 stage changes. scripts/eco_patch.py
# computes the netlist edit from the routed 1.3 netlist and the patched
# netlist of gatesyn (eco_src.mk); laypnr runs eco/offset_eco.tcl through the
# flow's "run" target, with the routed hold repair of tools/routed_hold_eco.tcl.
# The flow's own final and GDS steps then write the database, DEF, netlist,
# parasitics and GDS.

ECO_THREADS ?= 8
ECO_CORE_DIR := build/ldpc_core_eco
ECO_TOP_DIR := build/seashore_ldpc_eco
ECO_CORE_RESULTS := $(ECO_CORE_DIR)/results/base
ECO_TOP_RESULTS := $(ECO_TOP_DIR)/results/base
ECO_CORE_FINAL_GDS := $(ECO_CORE_DIR)/ldpc_core_final.gds
ECO_TOP_FINAL_GDS := $(ECO_TOP_DIR)/seashore_ldpc_final.gds
ECO_CORE_SYNTH_V := $(ECO_CORE_DIR)/synth/ldpc_core.v
ECO_TOP_SYNTH_V := $(ECO_TOP_DIR)/synth/seashore_ldpc.v

# Standard-cell Liberty of each revision
ECO_KIT_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
ECO_PLATFORM_CELLS := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
ECO_REVISIONS := 0.1.4 0.1.3
eco_cells = $(if $(filter 0.1.4,$(1)),$(ECO_KIT_CELLS),$(ECO_PLATFORM_CELLS))
ECO_SRAM_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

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
  SYNTH_NETLIST_FILES=$(abspath $(ECO_CORE_SYNTH_V)) HOLD_MODES_TCL=$(abspath $(CORE_FLOW)/modes.tcl) \
  CORE_FUNC_SDC=$(abspath $(CORE_SDC)) CORE_SHIFT_SDC=$(abspath constraints/ldpc_core_shift.sdc) \
  ECO_REPAIR_TCL=$(abspath tools/eco_routed_repair.tcl) ECO_SETUP_MARGIN=0.3 ECO_MAX_SLEW=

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
  SYNTH_NETLIST_FILES=$(abspath $(ECO_TOP_SYNTH_V)) TOP_FLOW_SDC=$(abspath $(TOP_FLOW_SDC)) \
  TOP_FUNC_SDC=$(abspath $(TOP_SDC)) TOP_SHIFT_SDC=$(abspath $(TOP_SHIFT_SDC)) TOP_FLOW_DIR=$(abspath $(TOP_FLOW)) \
  HOLD_MODES_TCL=$(abspath $(TOP_FLOW)/modes.tcl) ECO_REPAIR_TCL=$(abspath tools/eco_routed_repair.tcl) \
  ECO_SETUP_MARGIN=0.5 ECO_MAX_SLEW=0.75

ECO_INPUTS := eco/offset_eco.tcl scripts/eco_patch.py tools/eco_routed_repair.tcl tools/eco.mk

.PHONY: core-eco core-eco-edit core-eco-views top-eco top-eco-edit eco eco-clean

core-eco-edit: $(ECO_CORE_DIR)/edit/eco_edit.tcl
core-eco: $(ECO_CORE_FINAL_GDS)
core-eco-views: $(ECO_CORE_DIR)/views.done
top-eco-edit: $(ECO_TOP_DIR)/edit/eco_edit.tcl
top-eco: $(ECO_TOP_FINAL_GDS)
eco: top-eco

# $(1): log of the ECO script
define eco_summary
	grep -hE '^eco: |eco_repair: (before|after)|DRT-0199|ANT-000[12]' $(1) | grep -v 'start cell .* changed' | tail -24
endef

# The top's first ECO passed the edit's own check, which compares by random
# patterns, but sign-off's equivalence found 16 registers of the parser whose
# next state differs: they see BAD_CONFIG, whose change for address 0x44
# shows only when a 33-bit value is zero, which random patterns never give.
# Those registers are named here and patched too, and the top reuses no old
# net by its signature, since the same blind spot can match a net wrongly.
ECO_TOP_PATCH_OPTIONS := --no-reuse --force-changed 'u_parser.bad$$*' --force-changed 'u_parser.event_*' \
  --force-changed 'u_parser.frame_b*'

# $(1): routed 1.3 netlist, $(2): patched netlist, $(3): Liberty of the
# level's macros and partitions, $(4): output folder, $(5): options
define eco_edit
	@mkdir -p $(4)
	python3 scripts/eco_patch.py patch --old $(1) --new $(2) $(5) \
	  --lib $(ECO_KIT_CELLS)/sg13g2_stdcell_slow_1p08V_125C.lib $(foreach lib,$(3),--lib $(lib)) \
	  --tcl $(4)/eco_edit.tcl --json $(4)/eco_edit.json > $(4)/eco_patch.log 2>&1 \
	  || { tail -30 $(4)/eco_patch.log; exit 1; }
	tail -12 $(4)/eco_patch.log
endef

# The [frozen] except lists of each level's ECO configurations must name the
# cells that its ECO added to the clock tree and removed: eco-except checks
# them, and eco-except-write writes them after a change of the ECO.
.PHONY: eco-except eco-except-write
eco-except eco-except-write: $(ECO_TOP_FINAL_GDS)
	for level in ldpc_core seashore_ldpc; do \
	  folder=build/$${level}_eco; \
	  for config in signoff/$${level}_eco.toml signoff/$${level}_eco_013.toml; do \
	    python3 scripts/eco_except.py $(if $(filter eco-except,$@),--check) --config $$config \
	      --added $$folder/eco_reports/cells_added.txt --removed $$folder/eco_reports/cells_removed.txt || exit 1; \
	  done; \
	done

ECO_CORE_MACRO_LIBS = $(foreach size,1024x64 2048x64 512x32,$(ECO_SRAM_LIB)/RM_IHPSG13_1P_$(size)_c2_bm_bist_slow_1p08V_125C.lib)
ECO_TOP_MACRO_LIBS = $(ECO_SRAM_LIB)/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
  $(ECO_CORE_DIR)/views_0.1.4/ldpc_core_slow.lib

# CORE
$(ECO_CORE_DIR)/edit/eco_edit.tcl: $(CORE_FINAL_GDS) $(ECO_CORE_SYNTH_V) scripts/eco_patch.py
	$(call eco_edit,$(CORE_DIR)/ldpc_core_final.v,$(ECO_CORE_SYNTH_V),$(ECO_CORE_MACRO_LIBS),$(ECO_CORE_DIR)/edit)

$(ECO_CORE_DIR)/eco.key: $(CORE_FINAL_GDS) $(ECO_CORE_DIR)/edit/eco_edit.tcl FORCE
	$(call core_key,$(CORE_FINAL_DEF) $(CORE_FINAL_GDS) $(ECO_CORE_SYNTH_V) $(ECO_CORE_DIR)/edit/eco_edit.tcl \
	  $(ECO_INPUTS) $(CORE_FLOW)/modes.tcl $(CORE_SDC) constraints/ldpc_core_shift.sdc,$(ECO_KIT_CELLS))

$(ECO_CORE_FINAL_GDS): $(ECO_CORE_DIR)/eco.key
	rm -rf $(ECO_CORE_DIR)/results $(ECO_CORE_DIR)/logs $(ECO_CORE_DIR)/reports $(ECO_CORE_DIR)/objects \
	  $(ECO_CORE_DIR)/views* $(ECO_CORE_DIR)/eco_reports
	mkdir -p $(ECO_CORE_RESULTS)
	cp $(CORE_RESULTS)/6_final.odb $(ECO_CORE_RESULTS)/eco_start.odb
	cp $(CORE_RESULTS)/6_final.sdc $(ECO_CORE_RESULTS)/eco_start.sdc
	cp $(CORE_RESULTS)/5_route.sdc $(ECO_CORE_RESULTS)/
	cp $(ECO_CORE_SYNTH_V) $(ECO_CORE_RESULTS)/1_2_yosys.v
	cp $(CORE_RESULTS)/1_2_yosys.sdc $(ECO_CORE_RESULTS)/
	$(call sdc_period,$(ECO_CORE_RESULTS))
	$(ECO_CORE_ORFS) $(call eco_libs,0.1.4) run RUN_SCRIPT=$(abspath eco/offset_eco.tcl) RUN_LOG_NAME_STEM=5_4_eco \
	  ECO_START_ODB=eco_start.odb ECO_START_SDC=eco_start.sdc \
	  ECO_EDIT_TCL=$(abspath $(ECO_CORE_DIR)/edit/eco_edit.tcl) ECO_EDIT_JSON=$(abspath $(ECO_CORE_DIR)/edit/eco_edit.json) \
	  ECO_REPORT_DIR=$(abspath $(ECO_CORE_DIR)/eco_reports) > $(ECO_CORE_DIR)/eco.log 2>&1 \
	  || { tail -30 $(ECO_CORE_DIR)/eco.log; exit 1; }
	$(call eco_summary,$(ECO_CORE_DIR)/logs/base/5_4_eco.log)
	test -s $(ECO_CORE_RESULTS)/5_route.odb
	$(ECO_CORE_ORFS) $(call eco_libs,0.1.4) do-finish
	$(ECO_CORE_ORFS) do-gds
	cp $(ECO_CORE_RESULTS)/6_final.def $(ECO_CORE_DIR)/ldpc_core_final.def
	cp $(ECO_CORE_RESULTS)/6_final.v $(ECO_CORE_DIR)/ldpc_core_final.v
	python3 scripts/eco_patch.py check --eco $(ECO_CORE_DIR)/ldpc_core_final.v --report $(ECO_CORE_DIR)/edit/eco_edit.json --new $(ECO_CORE_SYNTH_V) \
	  --lib $(ECO_KIT_CELLS)/sg13g2_stdcell_slow_1p08V_125C.lib $(foreach lib,$(ECO_CORE_MACRO_LIBS),--lib $(lib)) \
	  > $(ECO_CORE_DIR)/eco_patch_check.log 2>&1 || { tail -20 $(ECO_CORE_DIR)/eco_patch_check.log; exit 1; }
	tail -3 $(ECO_CORE_DIR)/eco_patch_check.log
	cp $(ECO_CORE_RESULTS)/6_final.gds $@

# Timing views of the ECO core on each revision, one corner a session, from
# the constraints without the driving cell, as for 1.3. The abstract must be
# the one the 1.3 top was laid out with, but for the antenna figures of pins
# whose nets gained gates (scan_en, which the new scan flops load), which
# are listed.
$(ECO_CORE_DIR)/views.done: $(ECO_CORE_FINAL_GDS) $(CORE_FLOW)/abstract.tcl $(CORE_SDC)
	for revision in $(ECO_REVISIONS); do \
	  mkdir -p $(ECO_CORE_DIR)/views_$$revision; \
	  grep -v '^set_driving_cell' $(CORE_SDC) > $(ECO_CORE_DIR)/views_$$revision/ldpc_core_views.sdc; \
	  $(call sdc_period,$(ECO_CORE_DIR)/views_$$revision); \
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
	  grep -v ANTENNA $(ECO_CORE_DIR)/views_$$revision/ldpc_core.lef > $(ECO_CORE_DIR)/views_$$revision/abstract_plain.lef; \
	  grep -v ANTENNA $(CORE_DIR)/abstract/ldpc_core.lef | cmp - $(ECO_CORE_DIR)/views_$$revision/abstract_plain.lef \
	    || { echo "the ECO changed the core's abstract"; exit 1; }; \
	  awk '/^  PIN /{pin=$$2} /ANTENNA/{print pin": "$$0}' $(CORE_DIR)/abstract/ldpc_core.lef > $(ECO_CORE_DIR)/views_$$revision/antenna_start.txt; \
	  awk '/^  PIN /{pin=$$2} /ANTENNA/{print pin": "$$0}' $(ECO_CORE_DIR)/views_$$revision/ldpc_core.lef > $(ECO_CORE_DIR)/views_$$revision/antenna_eco.txt; \
	  diff $(ECO_CORE_DIR)/views_$$revision/antenna_start.txt $(ECO_CORE_DIR)/views_$$revision/antenna_eco.txt \
	    | sed -n 's/^> /antenna figure of the ECO core: /p'; \
	done
	touch $@

# TOP
# The top's 1.3 names are set by top.mk, which make reads after this file.
.SECONDEXPANSION:
$(ECO_TOP_DIR)/edit/eco_edit.tcl: $$(TOP_FINAL_GDS) $(ECO_TOP_SYNTH_V) $(ECO_CORE_DIR)/views.done scripts/eco_patch.py tools/eco.mk
	$(call eco_edit,$(TOP_RESULTS)/6_final.v,$(ECO_TOP_SYNTH_V),$(ECO_TOP_MACRO_LIBS),$(ECO_TOP_DIR)/edit,$(ECO_TOP_PATCH_OPTIONS))

$(ECO_TOP_DIR)/eco.key: $$(TOP_FINAL_GDS) $(ECO_CORE_DIR)/views.done $(ECO_TOP_DIR)/edit/eco_edit.tcl FORCE
	$(call core_key,$(TOP_FINAL_DEF) $(TOP_FINAL_GDS) $(ECO_CORE_FINAL_GDS) $(ECO_TOP_SYNTH_V) $(ECO_TOP_DIR)/edit/eco_edit.tcl \
	  $(ECO_INPUTS) $(TOP_FLOW)/modes.tcl $(TOP_SDC) $(TOP_SHIFT_SDC) \
	  $(wildcard $(ECO_CORE_DIR)/views_0.1.4/ldpc_core_*.lib),$(ECO_KIT_CELLS))

$(ECO_TOP_FINAL_GDS): $(ECO_TOP_DIR)/eco.key
	rm -rf $(ECO_TOP_DIR)/results $(ECO_TOP_DIR)/logs $(ECO_TOP_DIR)/reports $(ECO_TOP_DIR)/objects $(ECO_TOP_DIR)/eco_reports
	mkdir -p $(ECO_TOP_RESULTS)
	cp $(TOP_RESULTS)/6_final.odb $(ECO_TOP_RESULTS)/eco_start.odb
	cp $(TOP_RESULTS)/6_final.sdc $(ECO_TOP_RESULTS)/eco_start.sdc
	cp $(TOP_RESULTS)/5_route.sdc $(TOP_RESULTS)/1_2_yosys.sdc $(ECO_TOP_RESULTS)/
	cp $(ECO_TOP_SYNTH_V) $(ECO_TOP_RESULTS)/1_2_yosys.v
	$(call sdc_period,$(ECO_TOP_RESULTS))
	cp $(TOP_FLOW_SDC) $(ECO_TOP_DIR)/
	$(call sdc_period,$(ECO_TOP_DIR))
	$(ECO_TOP_ORFS) $(call eco_libs,0.1.4) $(call eco_top_views,0.1.4) run RUN_SCRIPT=$(abspath eco/offset_eco.tcl) \
	  RUN_LOG_NAME_STEM=5_4_eco ECO_START_ODB=eco_start.odb ECO_START_SDC=eco_start.sdc \
	  ECO_EDIT_TCL=$(abspath $(ECO_TOP_DIR)/edit/eco_edit.tcl) ECO_EDIT_JSON=$(abspath $(ECO_TOP_DIR)/edit/eco_edit.json) \
	  ECO_REPORT_DIR=$(abspath $(ECO_TOP_DIR)/eco_reports) \
	  > $(abspath $(ECO_TOP_DIR))/eco.log 2>&1 || { tail -30 $(ECO_TOP_DIR)/eco.log; exit 1; }
	$(call eco_summary,$(ECO_TOP_DIR)/logs/base/5_4_eco.log)
	test -s $(ECO_TOP_RESULTS)/5_route.odb
	$(ECO_TOP_ORFS) $(call eco_libs,0.1.4) $(call eco_top_views,0.1.4) do-finish PWR_NETS_VOLTAGES= GND_NETS_VOLTAGES=
	env LAYOUT_ODB=$(ECO_TOP_RESULTS)/6_final.odb LAYOUT_DEF=$(ECO_TOP_DIR)/seashore_ldpc_final.def \
	  $(TOP_LAYPNR) $(TOP_FLOW)/write_def.tcl
	cp $(ECO_TOP_RESULTS)/6_final.v $(ECO_TOP_DIR)/seashore_ldpc_final.v
	python3 scripts/eco_patch.py check --eco $(ECO_TOP_DIR)/seashore_ldpc_final.v --report $(ECO_TOP_DIR)/edit/eco_edit.json --new $(ECO_TOP_SYNTH_V) \
	  --lib $(ECO_KIT_CELLS)/sg13g2_stdcell_slow_1p08V_125C.lib $(foreach lib,$(ECO_TOP_MACRO_LIBS),--lib $(lib)) \
	  > $(ECO_TOP_DIR)/eco_patch_check.log 2>&1 || { tail -20 $(ECO_TOP_DIR)/eco_patch_check.log; exit 1; }
	tail -3 $(ECO_TOP_DIR)/eco_patch_check.log
	$(ECO_TOP_ORFS) $(call eco_top_views,0.1.4) do-gds \
	  ADDITIONAL_GDS="$(TOP_SRAM)/gds/RM_IHPSG13_1P_512x32_c2_bm_bist.gds $(abspath $(ECO_CORE_FINAL_GDS))"
	cp $(ECO_TOP_RESULTS)/6_final.gds $@

eco-clean:
	rm -rf $(ECO_CORE_DIR) $(ECO_TOP_DIR)
