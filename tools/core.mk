CORE_DIR := build/ldpc_core
CORE_THREADS ?= 8
CORE_RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
CORE_SDC := constraints/ldpc_core_func.sdc
CORE_FLOW := flow/ldpc_core
CORE_RESULTS := $(CORE_DIR)/results/base
CORE_LOGS := $(CORE_DIR)/logs/base
CORE_REPORTS := $(CORE_DIR)/reports/base
CORE_OBJECTS := $(CORE_DIR)/objects/base

FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
export FLOW_HOME PDK_ROOT
GATESYN ?= gatesyn
LAYPNR ?= $(shell command -v laypnr)
OPENROAD ?= openroad

CORE_NETLIST := $(CORE_DIR)/synth/ldpc_core.v
CORE_FLOORPLAN_DEF := $(CORE_DIR)/ldpc_core_floorplan.def
CORE_PLACED_DEF := $(CORE_DIR)/ldpc_core_placed.def

CORE_FLOORPLAN_INPUTS := $(CORE_NETLIST) $(CORE_SDC) $(CORE_FLOW)/config.mk \
  $(addprefix $(CORE_FLOW)/,floorplan.tcl tracks.tcl fastroute.tcl scan_swap.tcl macros.tcl pins.tcl rows.tcl pdn.tcl)
CORE_PLACE_INPUTS := $(CORE_DIR)/floorplan.key $(CORE_FLOW)/config.mk $(CORE_FLOW)/scan_stitch.tcl

# The flow leaves test_mode and scan_en free, so repair also sees the shift paths.
CORE_ORFS = env SDC_TEST_PINS=free $(MAKE) --no-print-directory -C $(CORE_DIR) \
  -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(CORE_FLOW)/config.mk) \
  WORK_HOME=$(abspath $(CORE_DIR)) RESULTS_DIR=$(abspath $(CORE_RESULTS)) LOG_DIR=$(abspath $(CORE_LOGS)) \
  REPORTS_DIR=$(abspath $(CORE_REPORTS)) OBJECTS_DIR=$(abspath $(CORE_OBJECTS)) \
  OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(CORE_THREADS) SYNTH_NETLIST_FILES=$(abspath $(CORE_NETLIST))

CORE_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_,1024x64_c2_bm_bist.lef 2048x64_c2_bm_bist.lef 512x32_c2_bm_bist.lef)

CORE_LAYPNR = $(LAYPNR) -no_splash -threads $(CORE_THREADS) -exit

# A stage runs again only when the content of its inputs changes. Its key file
# holds a hash of them and is rewritten, with a new date, only when that differs.
# $(1): input files, $(2): settings that also count
define core_key
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@ changed"; fi
endef

.PHONY: core-synth core-floorplan core-place core-report core-ir core-image core-abstract core-clean FORCE

core-synth: $(CORE_NETLIST)
core-floorplan: $(CORE_FLOORPLAN_DEF)
core-place: $(CORE_PLACED_DEF)
core-report: $(CORE_DIR)/reports/place_timing.rpt
core-ir: $(CORE_DIR)/reports/place_ir.rpt
core-image: $(CORE_DIR)/ldpc_core_placed.png
core-abstract: $(CORE_DIR)/abstract/ldpc_core.lef

# SYNTHESIS
$(CORE_DIR)/synth.key: FORCE
	$(call core_key,$(CORE_RTL_FILES) tools/core_synth.tcl $(CORE_SDC),$(CORE_RTL_FILES))

$(CORE_NETLIST): $(CORE_DIR)/synth.key
	@mkdir -p $(@D)
	env CORE_THREADS=$(CORE_THREADS) CORE_SDC=$(CORE_SDC) SDC_TEST_PINS=free \
	  $(GATESYN) tools/core_synth.tcl $@.tmp rtl $(@D)/stages > $(@D)/synth.log 2>&1 \
	  || { tail -40 $(@D)/synth.log; exit 1; }
	mv $@.tmp $@
	grep -E '^(cells|registers|area|worst slack|total negative slack) ' $(@D)/synth.log

# FLOORPLAN
$(CORE_DIR)/floorplan.key: $(CORE_NETLIST) FORCE
	$(call core_key,$(CORE_FLOORPLAN_INPUTS),)

$(CORE_FLOORPLAN_DEF): $(CORE_DIR)/floorplan.key
	rm -rf $(CORE_RESULTS) $(CORE_LOGS) $(CORE_REPORTS) $(CORE_OBJECTS)
	mkdir -p $(CORE_RESULTS)
	cp $(CORE_NETLIST) $(CORE_RESULTS)/1_2_yosys.v
	cp $(CORE_SDC) $(CORE_RESULTS)/1_2_yosys.sdc
	$(CORE_ORFS) do-1_synth do-floorplan
	cp $(CORE_RESULTS)/2_floorplan.odb $(CORE_DIR)/ldpc_core_floorplan.odb
	env LAYOUT_ODB=$(CORE_DIR)/ldpc_core_floorplan.odb LAYOUT_DEF=$@ $(CORE_LAYPNR) $(CORE_FLOW)/write_def.tcl

# PLACEMENT
$(CORE_DIR)/place.key: $(CORE_DIR)/floorplan.key FORCE
	$(call core_key,$(CORE_PLACE_INPUTS),)

$(CORE_PLACED_DEF): $(CORE_DIR)/place.key $(CORE_FLOORPLAN_DEF)
	$(CORE_ORFS) do-place
	cp $(CORE_RESULTS)/3_place.odb $(CORE_DIR)/ldpc_core_placed.odb
	env LAYOUT_ODB=$(CORE_DIR)/ldpc_core_placed.odb LAYOUT_DEF=$@ LAYOUT_VERILOG=$(CORE_DIR)/ldpc_core_placed.v \
	  $(CORE_LAYPNR) $(CORE_FLOW)/write_def.tcl

# REPORTS
# Each mode and corner is timed in a session of its own.
CORE_MODES := func bist shift

$(CORE_DIR)/reports/place_timing.rpt: $(CORE_PLACED_DEF) $(CORE_FLOW)/report.tcl \
  $(foreach mode,$(CORE_MODES),constraints/ldpc_core_$(mode).sdc)
	@mkdir -p $(@D)
	for mode in $(CORE_MODES); do for corner in slow fast; do \
	  $(CORE_ORFS) run RUN_SCRIPT=$(abspath $(CORE_FLOW)/report.tcl) RUN_LOG_NAME_STEM=place_report_$${mode}_$$corner \
	    CORNERS=$$corner REPORT_STAGE=3_place REPORT_MODE=$$mode REPORT_SDC=$(abspath constraints/ldpc_core_$$mode.sdc) \
	    SDC_TEST_PINS=held > $(abspath $(@D))/place_report_$${mode}_$$corner.log 2>&1 \
	    || { tail -30 $(@D)/place_report_$${mode}_$$corner.log; exit 1; }; \
	done; done
	cat $(foreach mode,$(CORE_MODES),$(CORE_REPORTS)/3_place_timing_$(mode)_slow.rpt $(CORE_REPORTS)/3_place_timing_$(mode)_fast.rpt) > $@
	grep '^figure' $@

$(CORE_DIR)/reports/place_ir.rpt: $(CORE_PLACED_DEF) $(CORE_FLOW)/ir.tcl
	@mkdir -p $(@D)
	$(CORE_ORFS) run RUN_SCRIPT=$(abspath $(CORE_FLOW)/ir.tcl) RUN_LOG_NAME_STEM=place_ir CORNERS= \
	  REPORT_STAGE=3_place SDC_TEST_PINS=held > $(abspath $(@D))/place_ir.log 2>&1 \
	  || { tail -30 $(@D)/place_ir.log; exit 1; }
	sed -n '/^Group  /,/^ *[0-9.]*% *[0-9.]*% *[0-9.]*%$$/p; /IR report/,/^Percentage/p' $(@D)/place_ir.log > $@
	grep -E '^(Net|Total|Worstcase IR|Percentage)' $@

$(CORE_DIR)/ldpc_core_placed.png: $(CORE_PLACED_DEF) $(CORE_FLOW)/image.tcl
	env QT_QPA_PLATFORM=offscreen LAYOUT_LEFS="$(CORE_LEFS)" LAYOUT_DEF=$(abspath $(CORE_PLACED_DEF)) LAYOUT_IMAGE=$(abspath $@) \
	  $(OPENROAD) -no_splash -exit $(CORE_FLOW)/image.tcl > $(CORE_DIR)/image.log 2>&1 \
	  || { tail -20 $(CORE_DIR)/image.log; exit 1; }

# PARTITION VIEWS
# The test pins stay free, so the views also carry the scan arcs that the top times in shift.
$(CORE_DIR)/abstract/ldpc_core.lef: $(CORE_PLACED_DEF) $(CORE_FLOW)/abstract.tcl $(CORE_SDC)
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $(CORE_SDC) > $(@D)/ldpc_core_views.sdc
	for corner in slow fast typ; do \
	  $(CORE_ORFS) run RUN_SCRIPT=$(abspath $(CORE_FLOW)/abstract.tcl) RUN_LOG_NAME_STEM=abstract_$$corner \
	    CORNERS=$$corner ABSTRACT_SOURCE=3_place ABSTRACT_SDC=$(abspath $(@D))/ldpc_core_views.sdc \
	    ABSTRACT_DIR=$(abspath $(@D)) > $(abspath $(@D))/abstract_$$corner.log 2>&1 \
	    || { tail -30 $(@D)/abstract_$$corner.log; exit 1; }; \
	done

core-clean:
	rm -rf $(CORE_DIR)
