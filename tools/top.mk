# Top level seashore_ldpc: synthesis by gatesyn with the four decoder cores as
# black boxes timed by the core's Liberty, then floorplan to GDS by the
# OpenROAD flow scripts running laypnr. Each stage keeps a key file, a hash of
# its inputs, which is replaced only when the hash differs, so a stage runs
# again only when the content of its inputs changes.

TOP_DIR ?= build/seashore_ldpc
TOP_THREADS ?= 8
TOP_SDC := constraints/seashore_ldpc_func.sdc
TOP_FLOW_VIEW := flow/seashore_ldpc/flow_view.sdc
TOP_SHIFT_SDC := constraints/seashore_ldpc_shift.sdc
TOP_RTL_DIR ?= rtl
TOP_FLOW := flow/seashore_ldpc
TOP_RESULTS := $(TOP_DIR)/results/base
TOP_LOGS := $(TOP_DIR)/logs/base
TOP_REPORTS := $(TOP_DIR)/reports/base
TOP_OBJECTS := $(TOP_DIR)/objects/base

# The core's RTL only gives the box its ports; its Liberty gives the timing.
TOP_RTL_FILES ?= $(filter-out $(wildcard $(TOP_RTL_DIR)/ldpc_*.sv),$(sort $(wildcard $(TOP_RTL_DIR)/*.sv))) $(TOP_RTL_DIR)/ldpc_core.sv

# Views of the placed core partition, which core.mk builds first. A run may
# name a folder with the same three files in TOP_CORE_VIEWS instead; they are
# then taken as they are, and the core's stages are left alone.
TOP_CORE_VIEWS ?=
TOP_CORE_DIR = $(if $(TOP_CORE_VIEWS),$(TOP_CORE_VIEWS),$(CORE_DIR)/abstract)
TOP_CORE_BUILD = $(if $(TOP_CORE_VIEWS),,$(CORE_DIR)/abstract/ldpc_core.lef)
TOP_CORE_FILES = $(addprefix $(TOP_CORE_DIR)/,ldpc_core.lef ldpc_core_slow.lib ldpc_core_fast.lib)
TOP_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
TOP_CORE_GDS ?= $(CORE_DIR)/ldpc_core_final.gds
TOP_VIEW_OVERRIDES = $(if $(TOP_CORE_VIEWS), \
  ADDITIONAL_LEFS="$(abspath $(TOP_CORE_DIR)/ldpc_core.lef) $(TOP_SRAM)/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef" \
  ADDITIONAL_SLOW_LIBS="$(abspath $(TOP_CORE_DIR)/ldpc_core_slow.lib) $(TOP_SRAM)/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib" \
  ADDITIONAL_FAST_LIBS="$(abspath $(TOP_CORE_DIR)/ldpc_core_fast.lib) $(TOP_SRAM)/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_fast_1p32V_m55C.lib")

GATESYN ?= gatesyn
LAYPNR ?= $(shell command -v laypnr)
OPENROAD ?= openroad

TOP_NETLIST := $(TOP_DIR)/synth/seashore_ldpc.v
TOP_FLOW_SDC := $(TOP_DIR)/seashore_ldpc_flow.sdc
TOP_FLOORPLAN_DEF := $(TOP_DIR)/seashore_ldpc_floorplan.def
TOP_GLOBAL_DEF := $(TOP_DIR)/seashore_ldpc_global_place.def
TOP_PLACED_DEF := $(TOP_DIR)/seashore_ldpc_placed.def
TOP_CTS_DEF := $(TOP_DIR)/seashore_ldpc_cts.def
TOP_GRT_ODB := $(TOP_RESULTS)/5_1_grt.odb
TOP_ROUTED_DEF := $(TOP_DIR)/seashore_ldpc_routed.def
TOP_FINAL_DEF := $(TOP_DIR)/seashore_ldpc_final.def
TOP_FINAL_GDS := $(TOP_DIR)/seashore_ldpc_final.gds

TOP_FLOORPLAN_INPUTS := $(TOP_NETLIST) $(TOP_SDC) $(CORE_CLK_PERIOD_TCL) $(TOP_FLOW_VIEW) tools/top.mk $(TOP_FLOW)/config.mk $(TOP_CORE_FILES) \
  $(addprefix $(TOP_FLOW)/,floorplan.tcl tracks.tcl fastroute.tcl macros.tcl keepout.tcl rows.tcl pdn.tcl taps.tcl \
    tm2_check.tcl scan_swap.tcl clock_roots.tcl)
TOP_PLACE_INPUTS := $(TOP_DIR)/floorplan.key $(addprefix $(TOP_FLOW)/,pins.tcl regions.tcl spares.tcl scan_stitch.tcl) \
  flow/spare_clusters.tcl
TOP_CTS_INPUTS := $(TOP_DIR)/place.key $(TOP_SHIFT_SDC) $(TOP_CORE_DIR)/ldpc_core_clock.tcl flow/scan_order.tcl flow/clock_branch.tcl $(addprefix $(TOP_FLOW)/,cts_prepare.tcl cts_repair.tcl modes.tcl sram_clock_lead.tcl)
TOP_ROUTE_INPUTS := $(TOP_DIR)/cts.key $(addprefix $(TOP_FLOW)/,grt_prepare.tcl antenna.tcl modes.tcl) tools/routed_hold_eco.tcl

# Up to placement the stages read the constraints with test_mode and scan_en
# free, so that they also see the shift paths. In that view the constraints
# leave test_mode untimed and time scan_en against tck alone, and the flow's
# own file cuts the clock pairs that meet only on the muxed trees. From the
# clock tree on, repair reads the func and shift constraints as two modes.
TOP_ORFS = cd $(TOP_DIR) && env SDC_TEST_PINS=free $(MAKE) --no-print-directory \
  -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(TOP_FLOW)/config.mk) \
  WORK_HOME=$(abspath $(TOP_DIR)) RESULTS_DIR=$(abspath $(TOP_RESULTS)) LOG_DIR=$(abspath $(TOP_LOGS)) \
  REPORTS_DIR=$(abspath $(TOP_REPORTS)) OBJECTS_DIR=$(abspath $(TOP_OBJECTS)) \
  OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(TOP_THREADS) SYNTH_NETLIST_FILES=$(abspath $(TOP_NETLIST)) \
  TOP_FLOW_SDC=$(abspath $(TOP_FLOW_SDC)) TOP_FUNC_SDC=$(abspath $(TOP_SDC)) TOP_SHIFT_SDC=$(abspath $(TOP_SHIFT_SDC)) \
  TOP_FLOW_DIR=$(abspath $(TOP_FLOW)) POST_DETAIL_ROUTE_TCL=$(abspath tools/routed_hold_eco.tcl) \
  HOLD_MODES_TCL=$(abspath $(TOP_FLOW)/modes.tcl) CORE_CLOCK_TCL=$(abspath $(TOP_CORE_DIR)/ldpc_core_clock.tcl) \
  $(TOP_VIEW_OVERRIDES)

TOP_LAYPNR = $(LAYPNR) -no_splash -threads $(TOP_THREADS) -exit

# $(1): input files, $(2): settings that also count
define top_key
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@ changed"; fi
endef

.PHONY: top-synth top-floorplan top-place top-cts top-grt top-route top-final top-gds top-report top-chains \
  top-stage-report top-image top-route-image top-clean FORCE

top-synth: $(TOP_NETLIST)
top-floorplan: $(TOP_FLOORPLAN_DEF)
top-place: $(TOP_PLACED_DEF)
top-cts: $(TOP_CTS_DEF)
top-grt: $(TOP_GRT_ODB)
top-route: $(TOP_ROUTED_DEF)
top-final: $(TOP_FINAL_DEF)
top-gds: $(TOP_FINAL_GDS)
top-report: $(TOP_DIR)/reports/place_timing.rpt
top-chains: $(TOP_DIR)/reports/scan_chains.rpt
top-image: $(TOP_DIR)/seashore_ldpc_placed.png
top-route-image: $(TOP_DIR)/seashore_ldpc_routed.png

# SYNTHESIS
$(TOP_DIR)/synth.key: $(TOP_CORE_BUILD) FORCE
	$(call top_key,$(TOP_RTL_FILES) tools/top_synth.tcl $(TOP_SDC) $(CORE_CLK_PERIOD_TCL) $(TOP_FLOW_VIEW) $(TOP_CORE_DIR)/ldpc_core_slow.lib,)

$(TOP_FLOW_SDC): $(TOP_SDC) $(TOP_FLOW_VIEW) $(CORE_CLK_PERIOD_TCL)
	@mkdir -p $(@D)
	cat $(TOP_SDC) $(TOP_FLOW_VIEW) > $@
	$(call sdc_period,$(@D))

$(TOP_NETLIST): $(TOP_DIR)/synth.key $(TOP_FLOW_SDC)
	@mkdir -p $(@D)
	rm -rf $(@D)/stages
	env TOP_THREADS=$(TOP_THREADS) TOP_SDC=$(TOP_FLOW_SDC) SDC_TEST_PINS=free \
	  $(GATESYN) tools/top_synth.tcl $@.tmp $(TOP_RTL_DIR) $(TOP_CORE_DIR)/ldpc_core_slow.lib $(@D)/stages > $(@D)/synth.log 2>&1 \
	  || { tail -40 $(@D)/synth.log; exit 1; }
	mv $@.tmp $@
	grep -E '^(cells|registers|area|worst slack|total negative slack) ' $(@D)/synth.log

# FLOORPLAN
$(TOP_DIR)/floorplan.key: $(TOP_NETLIST) FORCE
	$(call top_key,$(TOP_FLOORPLAN_INPUTS),$(TOP_CORE_VIEWS))

$(TOP_FLOORPLAN_DEF): $(TOP_DIR)/floorplan.key
	rm -rf $(TOP_RESULTS) $(TOP_LOGS) $(TOP_REPORTS) $(TOP_OBJECTS)
	mkdir -p $(TOP_RESULTS)
	cp $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_FLOW_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	$(call sdc_period,$(TOP_RESULTS))
	$(TOP_ORFS) do-1_synth do-floorplan
	env LAYOUT_ODB=$(TOP_RESULTS)/2_floorplan.odb $(TOP_LAYPNR) $(TOP_FLOW)/tm2_check.tcl > $(TOP_DIR)/tm2_check.log 2>&1 \
	  || { grep -E '^TM2' $(TOP_DIR)/tm2_check.log | tail -20; exit 1; }
	env LAYOUT_ODB=$(TOP_RESULTS)/2_floorplan.odb LAYOUT_DEF=$@ $(TOP_LAYPNR) $(TOP_FLOW)/write_def.tcl

# PLACEMENT
$(TOP_DIR)/place.key: $(TOP_DIR)/floorplan.key FORCE
	$(call top_key,$(TOP_PLACE_INPUTS),)

$(TOP_PLACED_DEF): $(TOP_DIR)/place.key $(TOP_FLOORPLAN_DEF)
	$(TOP_ORFS) do-place
	env LAYOUT_ODB=$(TOP_RESULTS)/3_3_place_gp.odb LAYOUT_DEF=$(TOP_GLOBAL_DEF) $(TOP_LAYPNR) $(TOP_FLOW)/write_def.tcl
	env LAYOUT_ODB=$(TOP_RESULTS)/3_place.odb LAYOUT_DEF=$@ $(TOP_LAYPNR) $(TOP_FLOW)/write_def.tcl
	grep -h 'FLW-0904' $(TOP_LOGS)/3_3_place_gp.log

# CLOCK TREE
$(TOP_DIR)/cts.key: $(TOP_DIR)/place.key FORCE
	$(call top_key,$(TOP_CTS_INPUTS),)

$(TOP_CTS_DEF): $(TOP_DIR)/cts.key $(TOP_PLACED_DEF)
	$(TOP_ORFS) do-cts
	env LAYOUT_ODB=$(TOP_RESULTS)/4_cts.odb LAYOUT_DEF=$@ $(TOP_LAYPNR) $(TOP_FLOW)/write_def.tcl
	grep -hE 'FLW-094[0-2]' $(TOP_LOGS)/4_1_cts.log

# ROUTING
# Global routing is a step of its own, so that congestion can be judged
# before detailed routing starts.
$(TOP_DIR)/route.key: $(TOP_DIR)/cts.key FORCE
	$(call top_key,$(TOP_ROUTE_INPUTS),)

$(TOP_GRT_ODB): $(TOP_DIR)/route.key $(TOP_CTS_DEF)
	$(TOP_ORFS) do-grt
	grep -hE 'FLW-0950|overflow|GRT-0096' $(TOP_LOGS)/5_1_grt.log | tail -8

$(TOP_ROUTED_DEF): $(TOP_GRT_ODB)
	$(TOP_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	env LAYOUT_ODB=$(TOP_RESULTS)/5_route.odb LAYOUT_DEF=$@ $(TOP_LAYPNR) $(TOP_FLOW)/write_def.tcl
	grep -hE 'DRT-0199|violation|hold_eco: (before|after)' $(TOP_LOGS)/5_2_route.log | tail -8

# FINAL
# The final stage writes the database, DEF, netlist and parasitics; the
# grid's drop is left to the sign-off run, which is fed at the supply taps.
# The DEF is written again from the database, because the flow's own DEF
# leaves out the routing obstructions and with them the keep-out's.
$(TOP_FINAL_DEF): $(TOP_ROUTED_DEF)
	$(TOP_ORFS) do-finish PWR_NETS_VOLTAGES= GND_NETS_VOLTAGES=
	env LAYOUT_ODB=$(TOP_RESULTS)/6_final.odb LAYOUT_DEF=$@ $(TOP_LAYPNR) $(TOP_FLOW)/write_def.tcl

# The four cores' GDS come from the routed core, so the layout is streamed
# only once that exists.
$(TOP_FINAL_GDS): $(TOP_FINAL_DEF) $(TOP_CORE_GDS)
	$(TOP_ORFS) do-gds ADDITIONAL_GDS="$(TOP_SRAM)/gds/RM_IHPSG13_1P_512x32_c2_bm_bist.gds $(abspath $(TOP_CORE_GDS))"
	cp $(TOP_RESULTS)/6_final.gds $@

# REPORTS
# Each corner is timed in a session of its own.
$(TOP_DIR)/reports/place_timing.rpt: $(TOP_PLACED_DEF) $(TOP_FLOW)/report.tcl
	@mkdir -p $(@D)
	for corner in slow fast; do \
	  ( export SDC_TEST_PINS=free; $(TOP_ORFS) run RUN_SCRIPT=$(abspath $(TOP_FLOW)/report.tcl) RUN_LOG_NAME_STEM=place_report_$$corner \
	    CORNERS=$$corner REPORT_FILE=$(abspath $(@D))/place_timing_$$corner.rpt > /dev/null 2>&1 ) \
	    || { tail -30 $(TOP_LOGS)/place_report_$$corner.log; exit 1; }; \
	done
	cat $(@D)/place_timing_slow.rpt $(@D)/place_timing_fast.rpt > $@
	grep -E '^(figure|hold)' $@

# Each view and corner is timed in a session of its own, on the stage named
# by TOP_REPORT_STAGE (4_cts, 5_route or 6_final). The view "flow" is the
# layout flow's own.
TOP_REPORT_STAGE ?= 4_cts
TOP_VIEWS := flow func shift bist

top-stage-report:
	@mkdir -p $(TOP_DIR)/reports
	for view in $(TOP_VIEWS); do for corner in slow fast; do \
	  sdc=constraints/seashore_ldpc_$$view.sdc; pins=held; \
	  if [ $$view = flow ]; then sdc=$(TOP_FLOW_SDC); pins=free; fi; \
	  ( $(TOP_ORFS) run RUN_SCRIPT=$(abspath $(TOP_FLOW)/timing.tcl) RUN_LOG_NAME_STEM=$(TOP_REPORT_STAGE)_report_$${view}_$$corner \
	    CORNERS=$$corner REPORT_STAGE=$(TOP_REPORT_STAGE) REPORT_MODE=$$view REPORT_SDC=$(abspath .)/$$sdc SDC_TEST_PINS=$$pins \
	    REPORT_FILE=$(abspath $(TOP_DIR)/reports)/$(TOP_REPORT_STAGE)_timing_$${view}_$$corner.rpt > /dev/null 2>&1 ) \
	    || { tail -30 $(TOP_LOGS)/$(TOP_REPORT_STAGE)_report_$${view}_$$corner.log; exit 1; }; \
	done; done
	cat $(foreach view,$(TOP_VIEWS),$(TOP_DIR)/reports/$(TOP_REPORT_STAGE)_timing_$(view)_slow.rpt \
	  $(TOP_DIR)/reports/$(TOP_REPORT_STAGE)_timing_$(view)_fast.rpt) > $(TOP_DIR)/reports/$(TOP_REPORT_STAGE)_timing.rpt
	grep '^figure' $(TOP_DIR)/reports/$(TOP_REPORT_STAGE)_timing.rpt | grep -vE 'figure (stage|cells|scan_flops|cell_area)'

# The chain map as stitched, with each chain traced from port to port by the
# project's floorplan check, through the placed core's own chains.
$(TOP_DIR)/reports/scan_chains.rpt: $(TOP_PLACED_DEF)
	@mkdir -p $(@D)
	cp $(TOP_REPORTS)/scan_chains.rpt $@
	echo >> $@
	python3 scripts/check_floorplan.py --level seashore_ldpc --def $(TOP_PLACED_DEF) --config $(TOP_FLOW)/config.mk \
	  $(foreach lef,$(CORE_LEFS) $(TOP_CORE_DIR)/ldpc_core.lef,--lef $(lef)) --block ldpc_core=$(CORE_PLACED_DEF) \
	  | grep 'chains' >> $@ || true
	cat $@

$(TOP_DIR)/seashore_ldpc_placed.png: $(TOP_PLACED_DEF) $(TOP_FLOW)/picture.tcl
	env QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(TOP_PLACED_DEF) PICTURE_PNG=$@.full.png \
	  PICTURE_LEFS="$(KIT_TECH_LEF) $(KIT_CELL_LEF) $(TOP_CORE_DIR)/ldpc_core.lef $(TOP_SRAM)/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef" \
	  $(OPENROAD) -no_splash -exit $(TOP_FLOW)/picture.tcl > $(TOP_DIR)/picture.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/picture.log; exit 1; }
	convert $@.full.png -resize 900x900 $@
	rm $@.full.png

$(TOP_DIR)/seashore_ldpc_routed.png: $(TOP_ROUTED_DEF) $(TOP_FLOW)/picture.tcl
	env QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(TOP_ROUTED_DEF) PICTURE_PNG=$@.full.png \
	  PICTURE_LEFS="$(KIT_TECH_LEF) $(KIT_CELL_LEF) $(TOP_CORE_DIR)/ldpc_core.lef $(TOP_SRAM)/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef" \
	  $(OPENROAD) -no_splash -exit $(TOP_FLOW)/picture.tcl > $(TOP_DIR)/picture.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/picture.log; exit 1; }
	convert $@.full.png -resize 900x900 -colors 64 $@
	rm $@.full.png

top-clean:
	rm -rf $(TOP_DIR)/results $(TOP_DIR)/logs $(TOP_DIR)/reports $(TOP_DIR)/objects $(TOP_DIR)/synth \
	  $(TOP_DIR)/*.key $(TOP_DIR)/*.def $(TOP_DIR)/*.gds $(TOP_DIR)/*.png

# EQUIVALENCE OF THE TOP'S SYNTHESIS
# The cores and the staging SRAMs are boxes compared at their pins. eqcheck
# refuses inputs in its working folder and paths through a link, so it runs in
# the real folder with its inputs one level down.
TOP_EQUIV = $(TOP_DIR)/equiv
TOP_EQUIV_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
  $(abspath $(TOP_CORE_DIR)/ldpc_core_slow.lib)

.PHONY: top-equiv
top-equiv: $(TOP_NETLIST)
	rm -rf $(TOP_EQUIV) && mkdir -p $(TOP_EQUIV)/in
	cp $(TOP_NETLIST) $(TOP_EQUIV)/in/synth.v
	cp -r $(TOP_DIR)/synth/stages $(TOP_EQUIV)/in/stages
	$(GATESYN) ref --top seashore_ldpc $(foreach lib,$(TOP_EQUIV_LIBS),--lib $(lib)) \
	  --findings $(TOP_EQUIV)/in/findings.txt -o $(TOP_EQUIV)/in/rtl.v $(TOP_RTL_FILES) > $(TOP_EQUIV)/reference.log 2>&1 \
	  || { tail -20 $(TOP_EQUIV)/reference.log; exit 1; }
	{ echo "input_paths:"; \
	  echo "  - ['in/rtl.v', 'in/rtl.v.boxes']"; \
	  echo "  - ['in/synth.v', 'in/rtl.v.boxes']"; \
	  echo "verilog_design1_top: 'seashore_ldpc'"; \
	  echo "verilog_design2_top: 'seashore_ldpc'"; \
	  libs=""; for lib in $(TOP_EQUIV_LIBS); do libs="$$libs$${libs:+, }'$$lib'"; done; \
	  echo "liberty_files: [$$libs]"; \
	  echo "mode: replace"; \
	  echo "golden_x: dont_care"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['core_clk', 'link_clk', 'tck']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0, test_mode: 0}"; \
	  echo "reset: {core_rst_n: 0, link_rst_n: 0, trst_n: 0}"; \
	  echo "reset_cycles: 4"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: 4"; \
	  echo "budget_wall_s: 1200"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; } > $(TOP_EQUIV)/job.yaml
	cd $$(realpath $(TOP_EQUIV)) && eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
	  grep -i "verdict" run.log | tail -3; test $$status -eq 0
