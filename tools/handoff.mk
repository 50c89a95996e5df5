HANDOFF_DIR ?= build/handoff
HANDOFF_THREADS ?= 4
# The timing model may differ from the routed block by 10 ps at a port, a
# fifth of the 50 ps hold uncertainty, so that its error stays well inside
# the margin that chip integration keeps.
HANDOFF_BOUND ?= 0.010
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift bist
HANDOFF_WORK = $(HANDOFF_DIR)/work
HANDOFF_FLOW := flow/seashore_ldpc

# The inputs are named by absolute path, so that make never reaches the
# layout's own rules through them: the hand-off reads the final databases as
# they are and fails where one is missing. They are the flow's final layouts
# of both levels. The paths are written out, since make reads top.mk after
# this file and prerequisites are expanded as they are read.
HANDOFF_TOP_ODB ?= $(abspath build/seashore_ldpc/results/base/6_final.odb)
HANDOFF_TOP_DEF ?= $(abspath build/seashore_ldpc/seashore_ldpc_final.def)
HANDOFF_TOP_GDS ?= $(abspath build/seashore_ldpc/seashore_ldpc_final.gds)
HANDOFF_CORE_ODB ?= $(abspath build/ldpc_core/results/base/6_final.odb)
HANDOFF_CORE_DEF ?= $(abspath build/ldpc_core/ldpc_core_final.def)
HANDOFF_CORE_VIEWS ?= $(abspath build/ldpc_core/abstract)
HANDOFF_TOP_SIGNOFF ?= build/signoff/seashore_ldpc
HANDOFF_CORE_SIGNOFF ?= build/signoff/ldpc_core

# EXTRACTION AND LIBRARY CORNERS
# The parasitics are the sign-off runs' own, one file for each extraction
# corner. The cells' Liberty is the revision of record (HANDOFF_REVISION),
# the kit's 0.1.4; the technology LEF is the kit's, which the layouts were
# routed with from release 1.3 on.
HANDOFF_REVISION ?= 0.1.4
HANDOFF_RC_slow := slow_1p08V_125C
HANDOFF_RC_typ := typ_1p20V_25C
HANDOFF_RC_fast := fast_1p32V_m40C
HANDOFF_SRAM_slow := slow_1p08V_125C
HANDOFF_SRAM_typ := typ_1p20V_25C
HANDOFF_SRAM_fast := fast_1p32V_m55C
HANDOFF_TECH_LEF = $(KIT_TECH_LEF)
HANDOFF_SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
# $(1): corner, $(2): SRAM sizes
handoff_libs = $(call revision_cells,$(HANDOFF_REVISION))/sg13g2_stdcell_$(HANDOFF_RC_$(1)).lib \
  $(foreach size,$(2),$(HANDOFF_SRAM_DIR)/lib/RM_IHPSG13_1P_$(size)_c2_bm_bist_$(HANDOFF_SRAM_$(1)).lib)
handoff_macro_libs = $(HANDOFF_SRAM_DIR)/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_$(HANDOFF_SRAM_$(1)).lib \
  $(HANDOFF_CORE_VIEWS)/ldpc_core_$(1).lib
handoff_top_libs = $(call handoff_libs,$(1)) $(call handoff_macro_libs,$(1))
handoff_core_libs = $(call handoff_libs,$(1),1024x64 2048x64 512x32)

HANDOFF_TOP_SPEFS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/seashore_ldpc_$(HANDOFF_RC_$(corner)).spef)
HANDOFF_CORE_SPEFS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/ldpc_core_$(HANDOFF_RC_$(corner)).spef)
HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/,seashore_ldpc.gds seashore_ldpc.lef \
  $(foreach corner,$(HANDOFF_CORNERS),seashore_ldpc_$(corner).lib) \
  seashore_ldpc.v seashore_ldpc_pwr.v ldpc_core.v ldpc_core_pwr.v \
  $(foreach mode,$(HANDOFF_MODES),seashore_ldpc_$(mode).sdc) pin_order.rst current_density.rpt libraries.txt) \
  $(HANDOFF_TOP_SPEFS) $(HANDOFF_CORE_SPEFS)
HANDOFF_READBACKS := $(addprefix $(HANDOFF_WORK)/,$(foreach corner,$(HANDOFF_CORNERS),readback_model_$(corner).log \
  readback_spef_seashore_ldpc_$(corner).log readback_spef_ldpc_core_$(corner).log) \
  $(foreach mode,$(HANDOFF_MODES),readback_sdc_$(mode).log) readback_platform_lef.log)

# The flow scripts' environment for sessions on the final database. The
# typical corner is named here, since the layout flow times only slow and
# fast. Logs and results stay in the hand-off's own folder.
HANDOFF_ORFS = env -u SDC_TEST_PINS $(MAKE) --no-print-directory -C $(HANDOFF_WORK) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(HANDOFF_FLOW)/config.mk) WORK_HOME=$(abspath $(HANDOFF_WORK)) \
  RESULTS_DIR=$(abspath $(HANDOFF_WORK))/results LOG_DIR=$(abspath $(HANDOFF_WORK))/logs \
  REPORTS_DIR=$(abspath $(HANDOFF_WORK))/reports OBJECTS_DIR=$(abspath $(HANDOFF_WORK))/objects \
  OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(HANDOFF_THREADS) $(call revision_libs,$(HANDOFF_REVISION)) \
  ADDITIONAL_SLOW_LIBS="$(call handoff_macro_libs,slow)" ADDITIONAL_TYP_LIBS="$(call handoff_macro_libs,typ)" \
  ADDITIONAL_FAST_LIBS="$(call handoff_macro_libs,fast)" HANDOFF_FLOW_DIR=$(abspath $(HANDOFF_FLOW))
HANDOFF_LAYPNR = timeout 1800 $(LAYPNR) -no_splash -threads $(HANDOFF_THREADS) -exit

.PHONY: handoff handoff-readback-test pin-order-doc

handoff: $(HANDOFF_VIEWS) $(HANDOFF_READBACKS)
	@missing=0; for view in $(HANDOFF_VIEWS); do \
	  if [ -s $$view ]; then printf '%10s  %s\n' $$(stat -c %s $$view) $$view; else echo "missing or empty: $$view"; missing=1; fi; \
	done; \
	grep -h '^model .*: .* figures' $(HANDOFF_WORK)/readback_model_*.log; \
	test $$missing -eq 0 && echo "HANDOFF PASS: every view written and read back"

# GDS
$(HANDOFF_DIR)/seashore_ldpc.gds: $(HANDOFF_TOP_GDS) scripts/handoff_views.py
	@mkdir -p $(@D)
	python3 scripts/handoff_views.py gds --gds $< --top seashore_ldpc --cell ldpc_core=4 \
	  --cell RM_IHPSG13_1P_512x32_c2_bm_bist=2 > $(HANDOFF_DIR)/seashore_ldpc_gds.rpt; \
	  status=$$?; cat $(HANDOFF_DIR)/seashore_ldpc_gds.rpt; test $$status -eq 0
	cp $< $@

# TIMING MODELS
# One corner a session. The session also writes the routed block's own port
# timing for the model's read-back, and the slow one the raw abstract.
$(HANDOFF_WORK)/views.sdc: constraints/seashore_ldpc_func.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@
	$(call sdc_period,$(@D))

$(HANDOFF_DIR)/seashore_ldpc_%.lib: $(HANDOFF_TOP_ODB) $(HANDOFF_TOP_SPEFS) $(HANDOFF_WORK)/views.sdc \
  $(HANDOFF_FLOW)/handoff_views.tcl $(HANDOFF_FLOW)/handoff_ports.tcl
	@mkdir -p $(HANDOFF_WORK)
	$(HANDOFF_ORFS) run RUN_SCRIPT=$(abspath $(HANDOFF_FLOW)/handoff_views.tcl) RUN_LOG_NAME_STEM=views_$* CORNERS=$* \
	  HANDOFF_ODB=$(HANDOFF_TOP_ODB) HANDOFF_SDC=$(abspath $(HANDOFF_WORK)/views.sdc) \
	  HANDOFF_SPEF=$(abspath $(HANDOFF_DIR)/seashore_ldpc_$(HANDOFF_RC_$*).spef) HANDOFF_TOP=seashore_ldpc \
	  HANDOFF_LIB=$(abspath $@).tmp HANDOFF_PORTS=$(abspath $(HANDOFF_WORK))/block_ports_$*.txt \
	  HANDOFF_LEF=$(if $(filter slow,$*),$(abspath $(HANDOFF_WORK))/seashore_ldpc_raw.lef) \
	  > $(HANDOFF_WORK)/views_$*.log 2>&1 || { tail -20 $(HANDOFF_WORK)/views_$*.log; exit 1; }
	grep -q '^HANDOFF VIEWS DONE $*' $(HANDOFF_WORK)/views_$*.log
	mv $@.tmp $@

$(HANDOFF_WORK)/seashore_ldpc_raw.lef: $(HANDOFF_DIR)/seashore_ldpc_slow.lib
	test -s $@

# LIBRARY REVISIONS
# The cells' Liberty revision that each timing model was written with, read
# from the sessions' logs, and the technology LEF of the layouts.
$(HANDOFF_DIR)/libraries.txt: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/seashore_ldpc_$(corner).lib)
	@for corner in $(HANDOFF_CORNERS); do \
	  file=$$(grep -ho 'read_liberty -corner [a-z]* [^ ]*stdcell[^ ]*\.lib' $(HANDOFF_WORK)/views_$$corner.log | head -1 | cut -d' ' -f4); \
	  test -n "$$file" || { echo "no standard-cell Liberty in $(HANDOFF_WORK)/views_$$corner.log"; exit 1; }; \
	  revision=$$(grep -o 'Revision: *[0-9.]*' $$file | head -1 | sed 's/Revision: *//'); \
	  test "$$revision" = "$(HANDOFF_REVISION)" || { echo "$$corner model written on $$revision, not $(HANDOFF_REVISION)"; exit 1; }; \
	  echo "seashore_ldpc_$$corner.lib: standard cells $$(basename $$file), revision $$revision"; \
	done > $@.tmp
	echo "ldpc_core views: $(HANDOFF_CORE_VIEWS)" >> $@.tmp
	for rule in $$(sed -n 's/.* + VIARULE \([^ ]*\) .*/\1/p' $(HANDOFF_TOP_DEF) $(HANDOFF_CORE_DEF) | sort -u); do \
	  grep -qi "^VIARULE $$rule " $(HANDOFF_TECH_LEF) || { echo "no via rule $$rule in $(HANDOFF_TECH_LEF)"; exit 1; }; \
	done
	echo "technology LEF: $(HANDOFF_TECH_LEF), with every via rule that the DEFs cite" >> $@.tmp
	cat $@.tmp
	mv $@.tmp $@

# ABSTRACT
# The raw abstract blocks the whole die on every layer in use; the fuse
# bank's keep-out is cut out below TopMetal2 and the result checked.
$(HANDOFF_DIR)/seashore_ldpc.lef: $(HANDOFF_WORK)/seashore_ldpc_raw.lef $(HANDOFF_TOP_DEF) scripts/handoff_views.py
	python3 scripts/handoff_views.py abstract --lef $< --def $(HANDOFF_TOP_DEF) --top seashore_ldpc \
	  --cut $@.tmp > $(HANDOFF_DIR)/seashore_ldpc_abstract.rpt; \
	  status=$$?; cat $(HANDOFF_DIR)/seashore_ldpc_abstract.rpt; test $$status -eq 0
	mv $@.tmp $@

# NETLISTS
$(HANDOFF_DIR)/seashore_ldpc.v $(HANDOFF_DIR)/seashore_ldpc_pwr.v &: $(HANDOFF_TOP_ODB) $(HANDOFF_FLOW)/handoff_netlist.tcl
	@mkdir -p $(HANDOFF_WORK)
	env HANDOFF_ODB=$< HANDOFF_NETLIST=$(HANDOFF_DIR)/seashore_ldpc.v HANDOFF_PWR_NETLIST=$(HANDOFF_DIR)/seashore_ldpc_pwr.v \
	  $(HANDOFF_LAYPNR) $(HANDOFF_FLOW)/handoff_netlist.tcl > $(HANDOFF_WORK)/netlist_seashore_ldpc.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/netlist_seashore_ldpc.log; exit 1; }

$(HANDOFF_DIR)/ldpc_core.v $(HANDOFF_DIR)/ldpc_core_pwr.v &: $(HANDOFF_CORE_ODB) $(HANDOFF_FLOW)/handoff_netlist.tcl
	@mkdir -p $(HANDOFF_WORK)
	env HANDOFF_ODB=$< HANDOFF_NETLIST=$(HANDOFF_DIR)/ldpc_core.v HANDOFF_PWR_NETLIST=$(HANDOFF_DIR)/ldpc_core_pwr.v \
	  $(HANDOFF_LAYPNR) $(HANDOFF_FLOW)/handoff_netlist.tcl > $(HANDOFF_WORK)/netlist_ldpc_core.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/netlist_ldpc_core.log; exit 1; }

$(HANDOFF_WORK)/seashore_ldpc_wrapper.v: $(HANDOFF_DIR)/seashore_ldpc.v scripts/handoff_views.py
	python3 scripts/handoff_views.py wrapper --netlist $< --top seashore_ldpc --out $@

# PARASITICS
# A sign-off run's parasitics and current reports are handed on only where
# it analysed the final layout: the same outline, instances, grid and nets.
$(HANDOFF_WORK)/same_layout_seashore_ldpc.log: $(HANDOFF_TOP_DEF) $(abspath $(HANDOFF_TOP_SIGNOFF))/layout/final.def
	@mkdir -p $(@D)
	python3 scripts/handoff_views.py same-layout --final $< --signoff $(word 2,$^) > $@.tmp; \
	  status=$$?; cat $@.tmp; test $$status -eq 0
	mv $@.tmp $@

$(HANDOFF_WORK)/same_layout_ldpc_core.log: $(HANDOFF_CORE_DEF) $(abspath $(HANDOFF_CORE_SIGNOFF))/layout/final.def
	@mkdir -p $(@D)
	python3 scripts/handoff_views.py same-layout --final $< --signoff $(word 2,$^) > $@.tmp; \
	  status=$$?; cat $@.tmp; test $$status -eq 0
	mv $@.tmp $@

$(HANDOFF_DIR)/seashore_ldpc_%.spef: $(abspath $(HANDOFF_TOP_SIGNOFF))/parasitics/%.spef $(HANDOFF_WORK)/same_layout_seashore_ldpc.log
	cp $< $@

$(HANDOFF_DIR)/ldpc_core_%.spef: $(abspath $(HANDOFF_CORE_SIGNOFF))/parasitics/%.spef $(HANDOFF_WORK)/same_layout_ldpc_core.log
	cp $< $@

# CONSTRAINTS BY MODE
$(HANDOFF_DIR)/seashore_ldpc_%.sdc: constraints/seashore_ldpc_%.sdc $(HANDOFF_TOP_ODB) \
  $(HANDOFF_DIR)/seashore_ldpc_$(HANDOFF_RC_slow).spef $(HANDOFF_FLOW)/handoff_sdc.tcl scripts/handoff_views.py
	@mkdir -p $(HANDOFF_WORK)
	$(HANDOFF_ORFS) run RUN_SCRIPT=$(abspath $(HANDOFF_FLOW)/handoff_sdc.tcl) RUN_LOG_NAME_STEM=sdc_$* CORNERS=slow \
	  HANDOFF_ODB=$(HANDOFF_TOP_ODB) HANDOFF_MODE_SDC=$(abspath $<) HANDOFF_OUT_SDC=$(abspath $@).tmp \
	  HANDOFF_SPEF=$(abspath $(HANDOFF_DIR)/seashore_ldpc_$(HANDOFF_RC_slow).spef) \
	  > $(HANDOFF_WORK)/sdc_$*.log 2>&1 || { tail -20 $(HANDOFF_WORK)/sdc_$*.log; exit 1; }
	grep -q '^HANDOFF SDC DONE' $(HANDOFF_WORK)/sdc_$*.log
	python3 scripts/handoff_views.py sdc $@.tmp
	mv $@.tmp $@

# PIN ORDER
$(HANDOFF_DIR)/pin_order.rst: $(HANDOFF_TOP_DEF) scripts/pin_order.py
	@mkdir -p $(@D)
	python3 scripts/pin_order.py --def $< --out $@

pin-order-doc:
	python3 scripts/pin_order.py --def $(HANDOFF_TOP_DEF) --doc doc/integration.rst

# IR DROP AND CURRENT DENSITY
# The project's own check at 1.25 times peak power, on both sign-off runs.
# It checks every rail that it finds, so both rails are asked for here.
$(HANDOFF_DIR)/current_density.rpt: scripts/check_current_density.py $(HANDOFF_WORK)/same_layout_seashore_ldpc.log \
  $(HANDOFF_WORK)/same_layout_ldpc_core.log $(wildcard $(HANDOFF_TOP_SIGNOFF)/ir/*.csv $(HANDOFF_CORE_SIGNOFF)/ir/*.csv)
	@mkdir -p $(@D)
	@for run in $(HANDOFF_TOP_SIGNOFF) $(HANDOFF_CORE_SIGNOFF); do for rail in VDD VSS; do \
	  for report in current voltage; do test -s $$run/ir/$$rail.$$report.csv || { echo "missing $$run/ir/$$rail.$$report.csv"; exit 1; }; \
	done; done; done
	$(MAKE) --no-print-directory own-current-density SIGNOFF_TOP_RUN=$(HANDOFF_TOP_SIGNOFF) \
	  SIGNOFF_CORE_RUN=$(HANDOFF_CORE_SIGNOFF) > $@.tmp 2>&1; status=$$?; \
	  grep -E '^(FAIL|PASS  drop|CURRENT DENSITY)' $@.tmp; test $$status -eq 0
	mv $@.tmp $@

# READ-BACK
# $(1): abstract, $(2): timing model, $(3): corner, $(4): log, $(5): the model's port timing,
# $(6): technology LEF, if not the layouts' own
define handoff_model_readback
	env READBACK_TECH_LEF=$(or $(6),$(HANDOFF_TECH_LEF)) READBACK_LEF=$(1) READBACK_LIB=$(2) \
	  READBACK_WRAPPER=$(HANDOFF_WORK)/seashore_ldpc_wrapper.v READBACK_TOP=seashore_ldpc \
	  READBACK_SDC=$(HANDOFF_WORK)/views.sdc READBACK_PORTS_TCL=$(HANDOFF_FLOW)/handoff_ports.tcl \
	  READBACK_PORTS=$(5) $(HANDOFF_LAYPNR) $(HANDOFF_FLOW)/handoff_readback_model.tcl > $(4) 2>&1; \
	status=$$?; grep -hE '^(link|constraints|READBACK)|not found|ERROR' $(4); \
	test $$status -eq 0 && grep -q '^READBACK DONE' $(4) && ! grep -qE 'STA-[0-9]+.*not found|\[ERROR' $(4) \
	  && python3 scripts/handoff_views.py compare --block $(HANDOFF_WORK)/block_ports_$(3).txt --model $(5) \
	    --corner $(3) --bound $(HANDOFF_BOUND) >> $(4); \
	status=$$?; grep -hE '^(model|FAIL|MODEL)' $(4); test $$status -eq 0
endef

# Every message that names the parasitics file fails the read-back: a net
# that the netlist names otherwise is still matched here by its pins, but
# other timers pass it by.
# $(1): netlist, $(2): top module, $(3): Liberty files, $(4): parasitics, $(5): log
define handoff_spef_readback
	env READBACK_LIBS="$(3)" READBACK_NETLIST=$(1) READBACK_TOP=$(2) READBACK_SPEF=$(4) \
	  $(HANDOFF_LAYPNR) $(HANDOFF_FLOW)/handoff_readback.tcl > $(5) 2>&1; \
	status=$$?; grep -hE '^(parasitics|READBACK)|not found|ERROR' $(5); grep -hF '$(4):' $(5); \
	test $$status -eq 0 && grep -q '^READBACK DONE' $(5) && ! grep -qE 'not found|\[ERROR' $(5) && ! grep -qF '$(4):' $(5)
endef

# The standalone constraints on the netlist and the slow parasitics must give
# the worst slacks that the mode's own constraints gave on the database.
# $(1): constraints, $(2): mode, $(3): log
define handoff_sdc_readback
	env READBACK_LIBS="$(call handoff_top_libs,slow)" READBACK_NETLIST=$(HANDOFF_DIR)/seashore_ldpc.v \
	  READBACK_TOP=seashore_ldpc READBACK_SDC=$(1) READBACK_SPEF=$(HANDOFF_DIR)/seashore_ldpc_$(HANDOFF_RC_slow).spef \
	  $(HANDOFF_LAYPNR) $(HANDOFF_FLOW)/handoff_readback.tcl > $(3) 2>&1; \
	status=$$?; grep -hE '^READBACK|STA-[0-9]+.*not found|ERROR' $(3); \
	written=$$(grep -h '^worst slack' $(HANDOFF_WORK)/sdc_$(2).log | tr '\n' ' '); \
	read=$$(grep -h '^worst slack' $(3) | tr '\n' ' '); \
	echo "sdc $(2): database $$written/ netlist $$read"; \
	test $$status -eq 0 && grep -q '^READBACK DONE' $(3) && ! grep -qE 'STA-[0-9]+.*not found|\[ERROR' $(3) \
	  && [ -n "$$read" ] && [ "$$written" = "$$read" ]
endef

$(HANDOFF_WORK)/readback_model_%.log: $(HANDOFF_DIR)/seashore_ldpc.lef $(HANDOFF_DIR)/seashore_ldpc_%.lib \
  $(HANDOFF_WORK)/seashore_ldpc_wrapper.v $(HANDOFF_FLOW)/handoff_readback_model.tcl
	@echo "read-back $(@F:.log=)"
	@$(call handoff_model_readback,$(HANDOFF_DIR)/seashore_ldpc.lef,$(HANDOFF_DIR)/seashore_ldpc_$*.lib,$*,$@.tmp,$(HANDOFF_WORK)/model_ports_$*.txt)
	mv $@.tmp $@

# The abstract names layers only, so a chip on the flow platform's copy of
# the technology LEF reads it too.
HANDOFF_PLATFORM_TECH_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef

$(HANDOFF_WORK)/readback_platform_lef.log: $(HANDOFF_DIR)/seashore_ldpc.lef $(HANDOFF_DIR)/seashore_ldpc_slow.lib \
  $(HANDOFF_WORK)/seashore_ldpc_wrapper.v $(HANDOFF_FLOW)/handoff_readback_model.tcl
	@echo "read-back $(@F:.log=)"
	@$(call handoff_model_readback,$(HANDOFF_DIR)/seashore_ldpc.lef,$(HANDOFF_DIR)/seashore_ldpc_slow.lib,slow,$@.tmp,$(HANDOFF_WORK)/model_ports_platform_lef.txt,$(HANDOFF_PLATFORM_TECH_LEF))
	mv $@.tmp $@

$(HANDOFF_WORK)/readback_spef_seashore_ldpc_%.log: $(HANDOFF_DIR)/seashore_ldpc.v $(HANDOFF_TOP_SPEFS) \
  $(HANDOFF_FLOW)/handoff_readback.tcl
	@echo "read-back $(@F:.log=)"
	@$(call handoff_spef_readback,$(HANDOFF_DIR)/seashore_ldpc.v,seashore_ldpc,$(call handoff_top_libs,$*),$(HANDOFF_DIR)/seashore_ldpc_$(HANDOFF_RC_$*).spef,$@.tmp)
	mv $@.tmp $@

$(HANDOFF_WORK)/readback_spef_ldpc_core_%.log: $(HANDOFF_DIR)/ldpc_core.v $(HANDOFF_CORE_SPEFS) \
  $(HANDOFF_FLOW)/handoff_readback.tcl
	@echo "read-back $(@F:.log=)"
	@$(call handoff_spef_readback,$(HANDOFF_DIR)/ldpc_core.v,ldpc_core,$(call handoff_core_libs,$*),$(HANDOFF_DIR)/ldpc_core_$(HANDOFF_RC_$*).spef,$@.tmp)
	mv $@.tmp $@

$(HANDOFF_WORK)/readback_sdc_%.log: $(HANDOFF_DIR)/seashore_ldpc_%.sdc $(HANDOFF_DIR)/seashore_ldpc.v \
  $(HANDOFF_FLOW)/handoff_readback.tcl
	@echo "read-back $(@F:.log=)"
	@$(call handoff_sdc_readback,$<,$*,$@.tmp)
	mv $@.tmp $@

# READ-BACK ON BROKEN VIEWS
# Each check is run once on a copy with one fault, and must fail on it.
HANDOFF_BROKEN = $(HANDOFF_WORK)/broken

handoff-readback-test: $(addprefix $(HANDOFF_DIR)/,seashore_ldpc.lef seashore_ldpc_func.sdc seashore_ldpc.v) \
  $(HANDOFF_DIR)/seashore_ldpc_$(HANDOFF_RC_slow).spef $(HANDOFF_WORK)/readback_model_slow.log $(HANDOFF_WORK)/readback_sdc_func.log
	@rm -rf $(HANDOFF_BROKEN) && mkdir -p $(HANDOFF_BROKEN)
	@python3 -c "import re, sys; text = open(sys.argv[1]).read(); \
	  open(sys.argv[2], 'w').write(re.sub(r'^  PIN in_valid\n.*?^  END in_valid\n', '', text, flags=re.S | re.M))" \
	  $(HANDOFF_DIR)/seashore_ldpc.lef $(HANDOFF_BROKEN)/no_pin.lef
	@python3 -c "import re, sys; text = open(sys.argv[1]).read(); \
	  width = float(re.search(r'^  SIZE ([0-9.]+) BY', text, re.M)[1]); \
	  rect = '     RECT  %.2f 20 %.2f 120 ;' % (width - 200, width - 100); \
	  open(sys.argv[2], 'w').write(re.sub(r'^    LAYER Metal3 ;$$', lambda match: match[0] + chr(10) + rect, text, count=1, flags=re.M))" \
	  $(HANDOFF_DIR)/seashore_ldpc.lef $(HANDOFF_BROKEN)/keepout.lef
	@{ cat $(HANDOFF_DIR)/seashore_ldpc_func.sdc; echo 'set_input_delay 1.0 -clock [get_clocks {link_clk}] [get_ports {in_spare}]'; } \
	  > $(HANDOFF_BROKEN)/missing_port.sdc
	@{ cat $(HANDOFF_DIR)/seashore_ldpc_func.sdc; echo 'source /opt/signoff/sdc.tcl'; \
	  echo 'set_max_delay $$budget -from [get_ports {tdi}]'; } > $(HANDOFF_BROKEN)/sourced.sdc
	@awk 'BEGIN { skip = 0; done = 0 } \
	  /^\*D_NET/ && !done && $$3 + 0 > 0.001 { skip = 1 } \
	  { if (!skip) print } \
	  skip && /^\*END/ { skip = 0; done = 1 }' $(HANDOFF_DIR)/seashore_ldpc_$(HANDOFF_RC_slow).spef > $(HANDOFF_BROKEN)/net_removed.spef
	@awk '/^\*NAME_MAP/ { map = 1 } map && /^\*[0-9]+ in_data\[0\]$$/ { $$2 = "in_data_0"; map = 0 } { print }' \
	  $(HANDOFF_DIR)/seashore_ldpc_$(HANDOFF_RC_slow).spef > $(HANDOFF_BROKEN)/net_renamed.spef
	@awk 'NR == 1 { $$5 = sprintf("%.4f", $$5 + 0.02) } { print }' $(HANDOFF_WORK)/block_ports_slow.txt > $(HANDOFF_BROKEN)/block_ports_shifted.txt
	@awk '!moved && /^    - .* \+ PLACED \( [0-9]+ [0-9]+ \)/ { sub(/\+ PLACED \( [0-9]+/, "+ PLACED ( 0"); moved = 1 } { print }' \
	  $(HANDOFF_TOP_DEF) > $(HANDOFF_BROKEN)/moved.def
	@failed=0; \
	echo "abstract without the pin in_valid, model read-back:"; \
	if ( $(call handoff_model_readback,$(HANDOFF_BROKEN)/no_pin.lef,$(HANDOFF_DIR)/seashore_ldpc_slow.lib,slow,$(HANDOFF_BROKEN)/no_pin.log,$(HANDOFF_BROKEN)/no_pin.ports) ) \
	  > $(HANDOFF_BROKEN)/no_pin.out 2>&1; then echo "    NOT CAUGHT"; failed=1; else grep -h 'FAIL' $(HANDOFF_BROKEN)/no_pin.out | head -3; fi; \
	echo "timing model of another cell (the core's), model read-back:"; \
	if ( $(call handoff_model_readback,$(HANDOFF_DIR)/seashore_ldpc.lef,$(HANDOFF_CORE_VIEWS)/ldpc_core_slow.lib,slow,$(HANDOFF_BROKEN)/other_cell.log,$(HANDOFF_BROKEN)/other_cell.ports) ) \
	  > $(HANDOFF_BROKEN)/other_cell.out 2>&1; then echo "    NOT CAUGHT"; failed=1; else grep -h 'FAIL' $(HANDOFF_BROKEN)/other_cell.out | head -3; fi; \
	echo "abstract with an obstruction in the keep-out, abstract check:"; \
	if python3 scripts/handoff_views.py abstract --lef $(HANDOFF_BROKEN)/keepout.lef --def $(HANDOFF_TOP_DEF) --top seashore_ldpc \
	  > $(HANDOFF_BROKEN)/keepout.out 2>&1; then echo "    NOT CAUGHT"; failed=1; else grep -h 'FAIL' $(HANDOFF_BROKEN)/keepout.out | head -3; fi; \
	echo "constraints naming the missing port in_spare, read-back on the netlist:"; \
	if ( $(call handoff_sdc_readback,$(HANDOFF_BROKEN)/missing_port.sdc,func,$(HANDOFF_BROKEN)/missing_port.log) ) \
	  > $(HANDOFF_BROKEN)/missing_port.out 2>&1; then echo "    NOT CAUGHT"; failed=1; else grep -h 'not found' $(HANDOFF_BROKEN)/missing_port.out | head -3; fi; \
	echo "constraints with a source line and a variable, standalone check:"; \
	if python3 scripts/handoff_views.py sdc $(HANDOFF_BROKEN)/sourced.sdc \
	  > $(HANDOFF_BROKEN)/sourced.out 2>&1; then echo "    NOT CAUGHT"; failed=1; else grep -h 'FAIL' $(HANDOFF_BROKEN)/sourced.out | head -3; fi; \
	echo "parasitics without one net, read-back with the netlist:"; \
	if ( $(call handoff_spef_readback,$(HANDOFF_DIR)/seashore_ldpc.v,seashore_ldpc,$(call handoff_top_libs,slow),$(HANDOFF_BROKEN)/net_removed.spef,$(HANDOFF_BROKEN)/net_removed.log) ) \
	  > $(HANDOFF_BROKEN)/net_removed.out 2>&1; then echo "    NOT CAUGHT"; failed=1; else grep -h 'FAIL' $(HANDOFF_BROKEN)/net_removed.out | head -3; fi; \
	echo "parasitics naming in_data[0] otherwise, read-back with the netlist:"; \
	if ( $(call handoff_spef_readback,$(HANDOFF_DIR)/seashore_ldpc.v,seashore_ldpc,$(call handoff_top_libs,slow),$(HANDOFF_BROKEN)/net_renamed.spef,$(HANDOFF_BROKEN)/net_renamed.log) ) \
	  > $(HANDOFF_BROKEN)/net_renamed.out 2>&1; then echo "    NOT CAUGHT"; failed=1; else grep -h 'WARNING' $(HANDOFF_BROKEN)/net_renamed.out | head -3; fi; \
	echo "sign-off layout with one instance moved, same-layout check:"; \
	if python3 scripts/handoff_views.py same-layout --final $(HANDOFF_TOP_DEF) --signoff $(HANDOFF_BROKEN)/moved.def \
	  > $(HANDOFF_BROKEN)/moved.out 2>&1; then echo "    NOT CAUGHT"; failed=1; else grep -h 'FAIL' $(HANDOFF_BROKEN)/moved.out | head -3; fi; \
	echo "block port timing shifted by 20 ps, model comparison:"; \
	if python3 scripts/handoff_views.py compare --block $(HANDOFF_BROKEN)/block_ports_shifted.txt \
	  --model $(HANDOFF_WORK)/model_ports_slow.txt --corner slow --bound $(HANDOFF_BOUND) \
	  > $(HANDOFF_BROKEN)/shifted.out 2>&1; then echo "    NOT CAUGHT"; failed=1; else grep -h 'FAIL' $(HANDOFF_BROKEN)/shifted.out | head -3; fi; \
	test $$failed -eq 0 && echo "HANDOFF READBACK TEST PASS: every broken view was caught"
