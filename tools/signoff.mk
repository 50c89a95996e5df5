SIGNOFF_DIR ?= build/signoff
OWN_DIR ?= build/own_checks
OWN_THREADS ?= 4
SIGNOFF_THREADS ?= 8
# Added to the whole runs of record only, such as --release.
SIGNOFF_FLAGS ?=
OWN_TIMEOUT ?= 3600
OWN_MODES := func shift bist
OWN_CORNERS := slow fast

# Both levels are signed off on the kit's standard-cell Liberty and LEF
# (0.1.4) and timed on the platform's Liberty (0.1.3) as well.
SIGNOFF_CORE_RUN ?= $(SIGNOFF_DIR)/ldpc_core
SIGNOFF_TOP_RUN ?= $(SIGNOFF_DIR)/seashore_ldpc
SIGNOFF_CORE_OLD_RUN ?= $(SIGNOFF_DIR)/ldpc_core_013
SIGNOFF_TOP_OLD_RUN ?= $(SIGNOFF_DIR)/seashore_ldpc_013

OWN_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
OWN_SRAMS := 1024x64 2048x64 512x32
OWN_LEFS = $(KIT_TECH_LEF) $(KIT_CELL_LEF) \
  $(foreach size,$(OWN_SRAMS),$(OWN_KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_$(size)_c2_bm_bist.lef)
# The core's views of the revision of record.
OWN_CORE_VIEWS ?= $(CORE_DIR)/abstract
OWN_TOP_LEFS ?= $(OWN_LEFS) $(OWN_CORE_VIEWS)/ldpc_core.lef

# Flat timing runs on each revision of the standard cells' Liberty, the
# first of record; the clock slew check on the first alone.
OWN_REVISIONS ?= 0.1.4 0.1.3
OWN_SLOW_LIBS = $(call revision_cells,$(firstword $(OWN_REVISIONS)))/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach size,$(OWN_SRAMS),$(OWN_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_$(size)_c2_bm_bist_slow_1p08V_125C.lib)
OWN_FAST_LIBS = $(call revision_cells,$(firstword $(OWN_REVISIONS)))/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach size,$(OWN_SRAMS),$(OWN_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_$(size)_c2_bm_bist_fast_1p32V_m55C.lib)
OWN_CELL_MODELS = $(OWN_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(OWN_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(OWN_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(foreach size,$(OWN_SRAMS),$(OWN_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_$(size)_c2_bm_bist.v)

# Final netlists and parasitics as the sign-off runs write them. Each can be
# named on the command line to check an earlier database.
OWN_CORE_NETLIST ?= $(SIGNOFF_CORE_RUN)/layout/final.v
OWN_TOP_NETLIST ?= $(SIGNOFF_TOP_RUN)/layout/final.v
OWN_CORE_DEF ?= $(SIGNOFF_CORE_RUN)/layout/final.def
OWN_TOP_DEF ?= $(SIGNOFF_TOP_RUN)/layout/final.def
OWN_CORE_STITCH_LOG ?= $(CORE_LOGS)/3_3_place_gp.log
OWN_TOP_STITCH_LOG ?= $(TOP_LOGS)/3_3_place_gp.log

# Four-state runs take the final netlists, or the synthesized ones while no
# final netlist exists.
own_or_synth = $(if $(wildcard $(1)),$(1),$(2))
OWN_SIM_CORE = $(call own_or_synth,$(OWN_CORE_NETLIST),$(CORE_NETLIST))
OWN_SIM_TOP = $(call own_or_synth,$(OWN_TOP_NETLIST),$(TOP_NETLIST))

# $(1): log of a check, $(2): its verdict line
own_verdict = grep -q '^$(2) PASS' $(1) && echo "$(2) PASS" || { echo "$(2) FAIL, see $(1)"; exit 1; }

.PHONY: signoff own-checks own-flat-timing own-reset-outputs own-scan-shift own-scan-shift-core \
  own-current-density own-tm2 own-clock-slew own-floorplan own-offset-run own-checks-test

# WHOLE SIGN-OFF
# Both levels are built from the RTL to GDS, core first, with the core's
# views on each Liberty revision. Each sign-off run goes alone, with its own
# output folder: the whole run of record on 0.1.4 and a timing run on 0.1.3
# at each level. Every step runs, and make fails at the end if any of them
# failed.
signoff:
	@failed=""; \
	$(MAKE) --no-print-directory core-clean top-clean; \
	$(MAKE) --no-print-directory core-final core-abstract core-views-013 || failed="$$failed core-build"; \
	$(MAKE) --no-print-directory top-gds || failed="$$failed top-build"; \
	signoff run signoff/ldpc_core.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_THREADS) --out $(SIGNOFF_CORE_RUN) \
	  || failed="$$failed core-signoff"; \
	signoff run signoff/ldpc_core_013.toml --only timing -j $(SIGNOFF_THREADS) --out $(SIGNOFF_CORE_OLD_RUN) \
	  || failed="$$failed core-timing-0.1.3"; \
	signoff run signoff/seashore_ldpc.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_THREADS) --out $(SIGNOFF_TOP_RUN) \
	  || failed="$$failed top-signoff"; \
	signoff run signoff/seashore_ldpc_013.toml --only timing -j $(SIGNOFF_THREADS) --out $(SIGNOFF_TOP_OLD_RUN) \
	  || failed="$$failed top-timing-0.1.3"; \
	$(MAKE) --no-print-directory -k own-checks || failed="$$failed own-checks"; \
	if [ -n "$$failed" ]; then echo "signoff failed:$$failed"; exit 1; fi; \
	echo "signoff: every level and every own check passed"

own-checks:
	@passed=0; failed=0; \
	for check in own-flat-timing own-reset-outputs own-scan-shift-core own-scan-shift own-current-density own-tm2 \
	  own-clock-slew own-floorplan own-offset-run own-spares; do \
	  if $(MAKE) --no-print-directory $$check; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "own checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# FLAT TIMING
# laypnr links the top's netlist with the partition's and reads each
# partition's parasitics under its instance, one session a revision, mode
# and corner.
OWN_SRAM_LIBS = $(foreach size,$(OWN_SRAMS),$(OWN_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_$(size)_c2_bm_bist_$(1).lib)

own-flat-timing:
	@failed=0; \
	for revision in $(OWN_REVISIONS); do \
	  case $$revision in 0.1.4) cells=$(KIT_CELL_LIBS);; *) cells=$(PLATFORM_CELL_LIBS);; esac; \
	  mkdir -p $(OWN_DIR)/flat/$$revision; \
	  for mode in $(OWN_MODES); do for corner in $(OWN_CORNERS); do \
	    case $$corner in \
	      slow) libs="$$cells/sg13g2_stdcell_slow_1p08V_125C.lib $(call OWN_SRAM_LIBS,slow_1p08V_125C)";; \
	      fast) libs="$$cells/sg13g2_stdcell_fast_1p32V_m40C.lib $(call OWN_SRAM_LIBS,fast_1p32V_m55C)";; \
	    esac; \
	    log=$(OWN_DIR)/flat/$$revision/$${mode}_$$corner.log; \
	    env FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_LEFS="$(OWN_LEFS)" FLAT_LIBS="$$libs" \
	      FLAT_TOP_NETLIST=$(OWN_TOP_NETLIST) FLAT_CORE_NETLIST=$(OWN_CORE_NETLIST) \
	      FLAT_TOP_SPEF=$$(ls $(SIGNOFF_TOP_RUN)/parasitics/$$corner*.spef 2>/dev/null | head -1) \
	      FLAT_CORE_SPEF=$$(ls $(SIGNOFF_CORE_RUN)/parasitics/$$corner*.spef 2>/dev/null | head -1) \
	      FLAT_SDC=constraints/seashore_ldpc_$$mode.sdc FLAT_PARTITIONS="u_core0 u_core1 u_core2 u_core3" \
	      timeout $(OWN_TIMEOUT) $(LAYPNR) -no_splash -threads $(OWN_THREADS) -exit scripts/flat_timing.tcl > $$log 2>&1; \
	    echo "$$revision $$mode $$corner: $$(grep -o 'Revision: *[0-9.]*' $$(echo $$libs | cut -d' ' -f1))"; \
	    grep -hE '^(figure|latency|FAIL)' $$log; \
	    grep -q "^FLAT TIMING PASS $$mode $$corner" $$log \
	      || { echo "FLAT TIMING FAIL $$revision $$mode $$corner, see $$log"; failed=1; }; \
	  done; done; \
	done; \
	test $$failed -eq 0 && echo "FLAT TIMING PASS"

# RESET OUTPUTS
# Poppy runs four-state from X, with the kit's cell and SRAM models and no
# specify blocks.
own-reset-outputs:
	@mkdir -p $(OWN_DIR)/reset_outputs
	@printf '%s\n' $(OWN_CELL_MODELS) $(OWN_SIM_CORE) $(OWN_SIM_TOP) scripts/reset_outputs_tb.sv > $(OWN_DIR)/reset_outputs/files.f
	@echo "netlists: $(OWN_SIM_TOP) $(OWN_SIM_CORE)"
	@timeout $(OWN_TIMEOUT) poppy sim -f $(OWN_DIR)/reset_outputs/files.f -nospecify --top reset_outputs_tb --seed 1 \
	  -GCORE_PERIOD_NS=$(CORE_CLK_PERIOD) \
	  --threads $(OWN_THREADS) > $(OWN_DIR)/reset_outputs/sim.log 2>&1; \
	grep -h '^RESET OUTPUTS' $(OWN_DIR)/reset_outputs/sim.log; \
	$(call own_verdict,$(OWN_DIR)/reset_outputs/sim.log,RESET OUTPUTS)

# SCAN SHIFT
# The chain lengths come from the stitching reports in the flows' logs.
own-scan-shift:
	@mkdir -p $(OWN_DIR)/scan_shift
	@python3 scripts/scan_chain_map.py --level seashore_ldpc --core-log $(OWN_CORE_STITCH_LOG) \
	  --top-log $(OWN_TOP_STITCH_LOG) --out $(OWN_DIR)/scan_shift/lengths.args || { echo "SCAN SHIFT FAIL"; exit 1; }
	@printf '%s\n' $(OWN_CELL_MODELS) $(OWN_SIM_CORE) $(OWN_SIM_TOP) scripts/scan_shift_tb.sv > $(OWN_DIR)/scan_shift/files.f
	@echo "netlists: $(OWN_SIM_TOP) $(OWN_SIM_CORE)"
	@timeout $(OWN_TIMEOUT) poppy sim -f $(OWN_DIR)/scan_shift/files.f -nospecify --top scan_shift_tb --seed 1 \
	  --threads $(OWN_THREADS) $$(cat $(OWN_DIR)/scan_shift/lengths.args) > $(OWN_DIR)/scan_shift/sim.log 2>&1; \
	grep -hE '^(chain|SCAN SHIFT)' $(OWN_DIR)/scan_shift/sim.log; \
	$(call own_verdict,$(OWN_DIR)/scan_shift/sim.log,SCAN SHIFT)

# The partition's two chains alone, on its own netlist.
own-scan-shift-core:
	@mkdir -p $(OWN_DIR)/scan_shift_core
	@python3 scripts/scan_chain_map.py --level ldpc_core --core-log $(OWN_CORE_STITCH_LOG) \
	  --out $(OWN_DIR)/scan_shift_core/lengths.args || { echo "SCAN SHIFT FAIL"; exit 1; }
	@printf '%s\n' $(OWN_CELL_MODELS) $(OWN_SIM_CORE) scripts/scan_shift_tb.sv > $(OWN_DIR)/scan_shift_core/files.f
	@echo "netlist: $(OWN_SIM_CORE)"
	@timeout $(OWN_TIMEOUT) poppy sim -f $(OWN_DIR)/scan_shift_core/files.f -nospecify +define+CORE_LEVEL --top scan_shift_tb \
	  --seed 1 --threads $(OWN_THREADS) $$(cat $(OWN_DIR)/scan_shift_core/lengths.args) > $(OWN_DIR)/scan_shift_core/sim.log 2>&1; \
	grep -hE '^(chain|SCAN SHIFT)' $(OWN_DIR)/scan_shift_core/sim.log; \
	$(call own_verdict,$(OWN_DIR)/scan_shift_core/sim.log,SCAN SHIFT)

# CURRENT DENSITY AND DROP
# Both levels' current reports, each with the layout that its run analysed.
own-current-density:
	python3 scripts/check_current_density.py \
	  --level ldpc_core=$(SIGNOFF_CORE_RUN)/ir=$(OWN_CORE_DEF) \
	  --level seashore_ldpc=$(SIGNOFF_TOP_RUN)/ir=$(OWN_TOP_DEF) \
	  $(foreach lef,$(OWN_TOP_LEFS),--lef $(lef))

# TOPMETAL2 SPACING
# The top flow's own check reads a database, so the final DEF is read into
# one first.
own-tm2:
	@mkdir -p $(OWN_DIR)/tm2
	@env LAYOUT_LEFS="$(OWN_TOP_LEFS)" LAYOUT_DEF=$(OWN_TOP_DEF) LAYOUT_ODB=$(OWN_DIR)/tm2/top.odb \
	  timeout $(OWN_TIMEOUT) $(LAYPNR) -no_splash -threads $(OWN_THREADS) -exit scripts/layout_database.tcl \
	  > $(OWN_DIR)/tm2/read.log 2>&1 || { tail -5 $(OWN_DIR)/tm2/read.log; echo "TM2 SPACING FAIL"; exit 1; }
	@env LAYOUT_ODB=$(OWN_DIR)/tm2/top.odb timeout $(OWN_TIMEOUT) $(LAYPNR) -no_splash -exit $(TOP_FLOW)/tm2_check.tcl \
	  > $(OWN_DIR)/tm2/check.log 2>&1; status=$$?; \
	grep -h '^TM2' $(OWN_DIR)/tm2/check.log | tail -20; \
	shapes=$$(sed -n 's/^TM2.bR: \([0-9]*\) TopMetal2 shapes.*/\1/p' $(OWN_DIR)/tm2/check.log); \
	if [ $$status -eq 0 ] && [ "$${shapes:-0}" -gt 0 ]; then echo "TM2 SPACING PASS"; else echo "TM2 SPACING FAIL"; exit 1; fi

# CLOCK-PIN SLEW
# Measured only where a constraint file sets set_max_transition -clock_path.
OWN_SDC_DIR ?= constraints
OWN_SLEW_LEVELS ?= ldpc_core seashore_ldpc

own-clock-slew:
	@mkdir -p $(OWN_DIR)/clock_slew
	@limits=$$(grep -l -- '-clock_path' $(OWN_SDC_DIR)/*.sdc | xargs -r grep -l 'set_max_transition'); \
	if [ -z "$$limits" ]; then echo "CLOCK SLEW PASS: no constraint file sets set_max_transition -clock_path, so no limit applies"; exit 0; fi; \
	failed=0; \
	for level in $(OWN_SLEW_LEVELS); do for mode in $(OWN_MODES); do for corner in $(OWN_CORNERS); do \
	  case $$corner in slow) libs="$(OWN_SLOW_LIBS)";; fast) libs="$(OWN_FAST_LIBS)";; esac; \
	  case $$level in ldpc_core) run=$(SIGNOFF_CORE_RUN); netlist=$(OWN_CORE_NETLIST); lefs="$(OWN_LEFS)";; \
	    *) run=$(SIGNOFF_TOP_RUN); netlist=$(OWN_TOP_NETLIST); lefs="$(OWN_TOP_LEFS)"; \
	       libs="$$libs $(OWN_CORE_VIEWS)/ldpc_core_$$corner.lib";; esac; \
	  log=$(OWN_DIR)/clock_slew/$${level}_$${mode}_$$corner.log; \
	  env SLEW_MODE=$$mode SLEW_CORNER=$$corner SLEW_LEFS="$$lefs" SLEW_LIBS="$$libs" SLEW_NETLIST=$$netlist SLEW_TOP=$$level \
	    SLEW_SPEF=$$(ls $$run/parasitics/$$corner*.spef 2>/dev/null | head -1) SLEW_SDC=$(OWN_SDC_DIR)/$${level}_$$mode.sdc \
	    timeout $(OWN_TIMEOUT) $(LAYPNR) -no_splash -threads $(OWN_THREADS) -exit scripts/clock_slew.tcl > $$log 2>&1; \
	  grep -hE '^(clock|FAIL|CLOCK SLEW)' $$log | tail -5; \
	  grep -q "^CLOCK SLEW PASS" $$log || { echo "CLOCK SLEW FAIL $$level $$mode $$corner, see $$log"; failed=1; }; \
	done; done; done; \
	test $$failed -eq 0 && echo "CLOCK SLEW PASS"

# FLOORPLAN ON THE FINAL LAYOUTS
own-floorplan:
	python3 scripts/check_floorplan.py --level ldpc_core --def $(OWN_CORE_DEF) --config $(CORE_FLOW)/config.mk \
	  --floorplan-def $(CORE_FLOORPLAN_DEF) $(foreach lef,$(OWN_LEFS),--lef $(lef))
	python3 scripts/check_floorplan.py --level seashore_ldpc --def $(OWN_TOP_DEF) --config $(TOP_FLOW)/config.mk \
	  $(foreach lef,$(OWN_TOP_LEFS),--lef $(lef)) --block ldpc_core=$(OWN_CORE_DEF)

# OFFSET RUN ON THE FINAL NETLISTS
# Sign-off runs the offset run on the RTL alone, as an extra bench, so it is
# run here on each level's final netlist: the core's in all four places under
# the top's RTL, then the top's with the core's RTL (tools/offset_run.mk).
own-offset-run:
	@failed=0; \
	for netlist in $(OFFSET_CORE_NETLIST) $(OFFSET_TOP_NETLIST); do \
	  test -s $$netlist || { echo "no final netlist $$netlist"; failed=1; }; \
	done; \
	if [ $$failed -eq 0 ]; then \
	  echo "netlists: $(OFFSET_CORE_NETLIST) $(OFFSET_TOP_NETLIST)"; \
	  $(MAKE) --no-print-directory offset-run-core-gates || failed=1; \
	  $(MAKE) --no-print-directory offset-run-gates || failed=1; \
	fi; \
	if [ $$failed -eq 0 ]; then echo "OFFSET RUN PASS"; else echo "OFFSET RUN FAIL"; exit 1; fi

# TESTS OF THE OWN CHECKS
own-checks-test:
	python3 -m pytest -q tests/test_own_checks.py
