CORE_DIR := build/ldpc_core
CORE_THREADS ?= 4
CORE_ROUTE_THREADS ?= 8
CORE_RTL_FILES ?= $(shell python3 -c "import json; print(' '.join(json.load(open('designs/ldpc_core.json'))['files']))")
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
CORE_CTS_ODB := $(CORE_DIR)/ldpc_core_cts.odb
CORE_GRT_ODB := $(CORE_DIR)/ldpc_core_grt.odb
CORE_ROUTED_ODB := $(CORE_DIR)/ldpc_core_routed.odb
CORE_FINAL_DEF := $(CORE_DIR)/ldpc_core_final.def
CORE_FINAL_GDS := $(CORE_DIR)/ldpc_core_final.gds
CORE_VIEWS_013 := $(CORE_DIR)/views_0.1.3

CORE_FLOORPLAN_INPUTS := $(CORE_NETLIST) $(CORE_SDC) $(CORE_CLK_PERIOD_TCL) $(CORE_FLOW)/config.mk \
  $(addprefix $(CORE_FLOW)/,floorplan.tcl tracks.tcl fastroute.tcl scan_swap.tcl macros.tcl pins.tcl rows.tcl pdn.tcl)
CORE_PLACE_INPUTS := $(CORE_DIR)/floorplan.key $(CORE_FLOW)/config.mk $(CORE_FLOW)/spares.tcl flow/spare_clusters.tcl \
  $(CORE_FLOW)/scan_stitch.tcl

# The flow leaves test_mode and scan_en free, so repair also sees the shift paths.
CORE_ORFS = env SDC_TEST_PINS=free $(MAKE) --no-print-directory -C $(CORE_DIR) \
  -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(CORE_FLOW)/config.mk) \
  WORK_HOME=$(abspath $(CORE_DIR)) RESULTS_DIR=$(abspath $(CORE_RESULTS)) LOG_DIR=$(abspath $(CORE_LOGS)) \
  REPORTS_DIR=$(abspath $(CORE_REPORTS)) OBJECTS_DIR=$(abspath $(CORE_OBJECTS)) \
  OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(CORE_THREADS) SYNTH_NETLIST_FILES=$(abspath $(CORE_NETLIST)) \
  POST_DETAIL_ROUTE_TCL=$(abspath tools/routed_hold_eco.tcl) HOLD_MODES_TCL=$(abspath $(CORE_FLOW)/modes.tcl) \
  CORE_FUNC_SDC=$(abspath $(CORE_SDC)) CORE_SHIFT_SDC=$(abspath constraints/ldpc_core_shift.sdc)

CORE_LEFS = $(KIT_TECH_LEF) $(KIT_CELL_LEF) \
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
.PHONY: core-cts core-grt core-route core-final core-route-report core-route-image core-views-013

core-synth: $(CORE_NETLIST)
core-floorplan: $(CORE_FLOORPLAN_DEF)
core-place: $(CORE_PLACED_DEF)
core-report: $(CORE_DIR)/reports/place_timing.rpt
core-ir: $(CORE_DIR)/reports/place_ir.rpt
core-image: $(CORE_DIR)/ldpc_core_placed.png
core-abstract: $(CORE_DIR)/abstract/ldpc_core.lef
core-views-013: $(CORE_VIEWS_013)/ldpc_core.lef
core-cts: $(CORE_CTS_ODB)
core-grt: $(CORE_GRT_ODB)
core-route: $(CORE_ROUTED_ODB)
core-final: $(CORE_FINAL_GDS)
core-route-report: $(CORE_DIR)/reports/route_timing.rpt
core-route-image: $(CORE_DIR)/ldpc_core_routed.png

# SYNTHESIS
$(CORE_DIR)/synth.key: FORCE
	$(call core_key,$(CORE_RTL_FILES) tools/core_synth.tcl $(CORE_SDC) $(CORE_CLK_PERIOD_TCL),$(CORE_RTL_FILES))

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
	$(call sdc_period,$(CORE_RESULTS))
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

# CLOCK TREE
# The tree, the early SRAM clocks, and setup and hold repair at both corners.
$(CORE_DIR)/cts.key: $(CORE_DIR)/place.key FORCE
	$(call core_key,$(CORE_DIR)/place.key $(CORE_FLOW)/cts_repair.tcl $(CORE_FLOW)/sram_clock_lead.tcl flow/scan_order.tcl flow/clock_branch.tcl,)

$(CORE_CTS_ODB): $(CORE_DIR)/cts.key $(CORE_PLACED_DEF)
	$(CORE_ORFS) do-cts
	cp $(CORE_RESULTS)/4_cts.odb $@
	grep -E 'FLW-093|CTS-0901|RSZ-00(32|46)' $(CORE_LOGS)/4_1_cts.log

# GLOBAL ROUTE
$(CORE_GRT_ODB): $(CORE_CTS_ODB)
	$(CORE_ORFS) do-grt
	cp $(CORE_RESULTS)/5_1_grt.odb $@
	grep -E 'GRT-9038|GRT-9011|GRT-0018' $(CORE_LOGS)/5_1_grt.log | tail -3

# DETAILED ROUTE AND FILL
# Detailed routing ends in the hold repair on the extracted layout.
CORE_ROUTE_INPUTS := $(CORE_DIR)/cts.key tools/routed_hold_eco.tcl $(CORE_FLOW)/modes.tcl constraints/ldpc_core_shift.sdc

$(CORE_DIR)/route.key: $(CORE_DIR)/cts.key FORCE
	$(call core_key,$(CORE_ROUTE_INPUTS),)

$(CORE_ROUTED_ODB): $(CORE_DIR)/route.key $(CORE_GRT_ODB)
	$(CORE_ORFS) NUM_CORES=$(CORE_ROUTE_THREADS) do-route
	cp $(CORE_RESULTS)/5_route.odb $@
	grep -E 'DRT-0199|ANT-000[12]|hold_eco: (before|after)' $(CORE_LOGS)/5_2_route.log | tail -8

# FINAL LAYOUT
# The flow writes 6_final.odb, .def, .v and .spef, then merges the GDS of the
# cells and SRAMs. The kit's pin shapes are on datatype 2, where its decks
# look for them, so the GDS is used as written.
$(CORE_FINAL_GDS): $(CORE_ROUTED_ODB)
	$(CORE_ORFS) do-finish
	$(CORE_ORFS) do-gds
	cp $(CORE_RESULTS)/6_final.def $(CORE_FINAL_DEF)
	cp $(CORE_RESULTS)/6_final.v $(CORE_DIR)/ldpc_core_final.v
	cp $(CORE_RESULTS)/6_final.gds $@

$(CORE_FINAL_DEF): $(CORE_FINAL_GDS)

# REPORTS
# Each mode and corner is timed in a session of its own.
CORE_MODES := func bist shift

# $(1): flow stage, $(2): name of the report
define core_timing
	@mkdir -p $(@D)
	for mode in $(CORE_MODES); do for corner in slow fast; do \
	  $(CORE_ORFS) run RUN_SCRIPT=$(abspath $(CORE_FLOW)/report.tcl) RUN_LOG_NAME_STEM=$(2)_report_$${mode}_$$corner \
	    CORNERS=$$corner REPORT_STAGE=$(1) REPORT_MODE=$$mode REPORT_SDC=$(abspath constraints/ldpc_core_$$mode.sdc) \
	    SDC_TEST_PINS=held > $(abspath $(@D))/$(2)_report_$${mode}_$$corner.log 2>&1 \
	    || { tail -30 $(@D)/$(2)_report_$${mode}_$$corner.log; exit 1; }; \
	done; done
	cat $(foreach mode,$(CORE_MODES),$(CORE_REPORTS)/$(1)_timing_$(mode)_slow.rpt $(CORE_REPORTS)/$(1)_timing_$(mode)_fast.rpt) > $@
	grep '^figure' $@
endef

CORE_REPORT_INPUTS := $(CORE_FLOW)/report.tcl $(foreach mode,$(CORE_MODES),constraints/ldpc_core_$(mode).sdc)

$(CORE_DIR)/reports/place_timing.rpt: $(CORE_PLACED_DEF) $(CORE_REPORT_INPUTS)
	$(call core_timing,3_place,place)

$(CORE_DIR)/reports/route_timing.rpt: $(CORE_FINAL_GDS) $(CORE_REPORT_INPUTS)
	$(call core_timing,6_final,route)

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

$(CORE_DIR)/ldpc_core_routed.png: $(CORE_FINAL_DEF) $(CORE_FLOW)/image.tcl
	env QT_QPA_PLATFORM=offscreen LAYOUT_LEFS="$(CORE_LEFS)" LAYOUT_DEF=$(abspath $(CORE_FINAL_DEF)) LAYOUT_IMAGE=$(abspath $@) \
	  LAYOUT_ROUTED=1 $(OPENROAD) -no_splash -exit $(CORE_FLOW)/image.tcl > $(CORE_DIR)/image_routed.log 2>&1 \
	  || { tail -20 $(CORE_DIR)/image_routed.log; exit 1; }

# PARTITION VIEWS
# From the routed core, with extracted parasitics. The test pins stay free,
# so the views also carry the scan arcs that the top times in shift.
$(CORE_DIR)/abstract/ldpc_core.lef: $(CORE_FINAL_GDS) $(CORE_FLOW)/abstract.tcl $(CORE_SDC) $(CORE_CLK_PERIOD_TCL)
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $(CORE_SDC) > $(@D)/ldpc_core_views.sdc
	$(call sdc_period,$(@D))
	for corner in slow fast typ; do \
	  $(CORE_ORFS) run RUN_SCRIPT=$(abspath $(CORE_FLOW)/abstract.tcl) RUN_LOG_NAME_STEM=abstract_$$corner \
	    CORNERS=$$corner ABSTRACT_SOURCE=6_final ABSTRACT_SDC=$(abspath $(@D))/ldpc_core_views.sdc \
	    ABSTRACT_DIR=$(abspath $(@D)) > $(abspath $(@D))/abstract_$$corner.log 2>&1 \
	    || { tail -30 $(@D)/abstract_$$corner.log; exit 1; }; \
	done

# The same views on the platform's standard-cell Liberty, revision 0.1.3,
# for the top's timing on that revision. The abstract must equal the one of
# record.
$(CORE_VIEWS_013)/ldpc_core.lef: $(CORE_DIR)/abstract/ldpc_core.lef
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $(CORE_SDC) > $(@D)/ldpc_core_views.sdc
	$(call sdc_period,$(@D))
	for corner in slow fast typ; do \
	  $(CORE_ORFS) $(call revision_libs,0.1.3) run RUN_SCRIPT=$(abspath $(CORE_FLOW)/abstract.tcl) \
	    RUN_LOG_NAME_STEM=abstract_0.1.3_$$corner CORNERS=$$corner ABSTRACT_SOURCE=6_final \
	    ABSTRACT_SDC=$(abspath $(@D))/ldpc_core_views.sdc ABSTRACT_DIR=$(abspath $(@D)) \
	    > $(abspath $(@D))/abstract_$$corner.log 2>&1 \
	    || { tail -30 $(@D)/abstract_$$corner.log; exit 1; }; \
	done
	grep -h '^read_liberty .*stdcell' $(@D)/abstract_*.log
	cmp $@ $(CORE_DIR)/abstract/ldpc_core.lef || { echo "the views of revision 0.1.3 have another abstract"; exit 1; }

core-clean:
	rm -rf $(CORE_DIR)
