# HOLD PADDING CLASSES
# scripts/hold_classes.tcl runs in laypnr through the flow's "run" target on
# each level's final database, with the kit's Liberty 0.1.4 and, at the top,
# the core's views as the top's flow reads them. The padding names of the earlier stage databases
# (scripts/padding_names.tcl) tell which repair put each cell in. The core
# runs first, because the top reads the core's mean register arrival from
# its report.
HOLD_THREADS ?= 4
HOLD_DIR ?= build/hold_classes
HOLD_CORE_ODB ?= $(CORE_RESULTS)/6_final.odb
HOLD_TOP_ODB ?= $(TOP_RESULTS)/6_final.odb
HOLD_CORE_STAGES ?= $(addprefix $(CORE_RESULTS)/,4_cts.odb 5_1_grt.odb 5_route.odb)
HOLD_TOP_STAGES ?= $(addprefix $(TOP_RESULTS)/,4_cts.odb 5_1_grt.odb 5_route.odb)
HOLD_CORE_REPORT := $(HOLD_DIR)/ldpc_core/hold_classes.rpt
HOLD_TOP_REPORT := $(HOLD_DIR)/seashore_ldpc/hold_classes.rpt

# $(1): level, $(2): stage databases
hold_names_file = $(abspath $(HOLD_DIR)/$(1)/names_$(basename $(notdir $(2))).txt)
define hold_names
	@mkdir -p $(HOLD_DIR)/$(1)
	for odb in $(2); do \
	  env NAMES_ODB=$$odb NAMES_FILE=$(HOLD_DIR)/$(1)/names_$$(basename $$odb .odb).txt \
	    $(LAYPNR) -no_splash -threads $(HOLD_THREADS) -exit scripts/padding_names.tcl > $(HOLD_DIR)/$(1)/names.log 2>&1 \
	    || { tail -5 $(HOLD_DIR)/$(1)/names.log; exit 1; }; \
	done
endef

# $(1): level, $(2): configuration, $(3): stage databases
hold_orfs = env SDC_TEST_PINS=held $(MAKE) --no-print-directory -C $(HOLD_DIR)/$(1) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(2)/config.mk) WORK_HOME=$(abspath $(HOLD_DIR)/$(1)) \
  RESULTS_DIR=$(abspath $(HOLD_DIR)/$(1)/results) LOG_DIR=$(abspath $(HOLD_DIR)/$(1)/logs) \
  REPORTS_DIR=$(abspath $(HOLD_DIR)/$(1)/reports) OBJECTS_DIR=$(abspath $(HOLD_DIR)/$(1)/objects) \
  OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(HOLD_THREADS) $(call revision_libs,0.1.4) \
  RUN_SCRIPT=$(abspath scripts/hold_classes.tcl) RUN_LOG_NAME_STEM=hold_classes \
  HOLD_MODES_TCL=$(abspath $(2)/modes.tcl) HOLD_BIST_SDC=$(abspath constraints/$(1)_bist.sdc) \
  HOLD_REPORT=$(abspath $(HOLD_DIR)/$(1)/hold_classes.rpt) \
  HOLD_STAGE_NAMES="$(foreach odb,$(3),$(call hold_names_file,$(1),$(odb)))"

.PHONY: hold-classes hold-classes-core hold-classes-top

hold-classes: hold-classes-core hold-classes-top

hold-classes-core:
	$(call hold_names,ldpc_core,$(HOLD_CORE_STAGES))
	$(call hold_orfs,ldpc_core,$(CORE_FLOW),$(HOLD_CORE_STAGES)) HOLD_ODB=$(abspath $(HOLD_CORE_ODB)) \
	  CORE_FUNC_SDC=$(abspath $(CORE_SDC)) CORE_SHIFT_SDC=$(abspath constraints/ldpc_core_shift.sdc) run \
	  > $(HOLD_DIR)/ldpc_core/run.log 2>&1 || { tail -20 $(HOLD_DIR)/ldpc_core/run.log; exit 1; }
	grep -E '^(hold classes|HOLD CLASSES)' $(HOLD_DIR)/ldpc_core/run.log
	cat $(HOLD_CORE_REPORT)

hold-classes-top:
	test -s $(HOLD_CORE_REPORT) || { echo "no core report $(HOLD_CORE_REPORT): run hold-classes-core first"; exit 1; }
	$(call hold_names,seashore_ldpc,$(HOLD_TOP_STAGES))
	$(call hold_orfs,seashore_ldpc,$(TOP_FLOW),$(HOLD_TOP_STAGES)) \
	  HOLD_ODB=$(abspath $(HOLD_TOP_ODB)) TOP_FUNC_SDC=$(abspath $(TOP_SDC)) TOP_SHIFT_SDC=$(abspath $(TOP_SHIFT_SDC)) \
	  HOLD_CORE_REPORT=$(abspath $(HOLD_CORE_REPORT)) run \
	  > $(HOLD_DIR)/seashore_ldpc/run.log 2>&1 || { tail -20 $(HOLD_DIR)/seashore_ldpc/run.log; exit 1; }
	grep -E '^(hold classes|HOLD CLASSES)' $(HOLD_DIR)/seashore_ldpc/run.log
	cat $(HOLD_TOP_REPORT)
