# Checks of every landing: sign-off's quick groups, coverage and mutants on both
# levels, the project's own tests, the core partition through placement with
# its gate, equivalence of its placed netlist with the RTL, the early sign-off
# runs, the placed top against its floorplan and scan targets. A step stops the run at its first failure
# and its output says what failed.

CI_DIR ?= build/ci
CI_JOBS ?= 4
CI_MUTANT_JOBS ?= 7
CI_SIGNOFF_CHECKS ?= lock,design,bench,coverage
CI_MODES := func shift bist
CI_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CI_CORE_LIBS = $(CI_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(addprefix $(CI_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_,1024x64_c2_bm_bist_slow_1p08V_125C.lib \
    2048x64_c2_bm_bist_slow_1p08V_125C.lib 512x32_c2_bm_bist_slow_1p08V_125C.lib)
CI_CORE_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('designs/ldpc_core.json'))['files']))")

.PHONY: ci ci-tests ci-signoff ci-core-place ci-core-gate ci-core-equiv ci-early ci-top-floorplan

ci: ci-tests ci-signoff ci-core-place ci-core-gate ci-core-equiv ci-early ci-top-floorplan
	@echo "ci: 7 passed, 0 failed"

# OWN TESTS
ci-tests:
	python3 scripts/core_clk_period.py --check
	python3 -m pytest -q tests/test_check_floorplan.py tests/test_check_flow.py tests/test_own_checks.py tests/test_core_clk_period.py \
	  tests/test_check_spares.py \
	  model
	$(MAKE) --no-print-directory offset-cases-check

# SIGN-OFF ON THE SOURCES
# Every configuration is read first, and lock and design run on each. Bench,
# coverage and mutants run on the configurations of record, whose extra bench
# is the offset run. Both levels run the same bench, so they run side by
# side. Mutants start once the bench passes at a level, since every run must
# pass unmutated.
CI_LEVELS := seashore_ldpc ldpc_core
CI_OTHER_CONFIGS := ldpc_core_013 seashore_ldpc_013
CI_BENCH_PASSED = python3 -c "import json, sys; sys.exit(json.load(open('$(1)/report.json'))['checks']['bench']['status'] != 'pass')"

ci-signoff:
	@mkdir -p $(CI_DIR)/signoff $(CI_DIR)/mutants
	for config in signoff/*.toml; do printf '%s: ' $$config; signoff validate $$config || exit 1; done
	for config in $(CI_OTHER_CONFIGS); do \
	  signoff run signoff/$$config.toml --only lock,design -j $(CI_JOBS) --out $(CI_DIR)/signoff/$$config || exit 1; \
	done
	pids=""; for level in $(CI_LEVELS); do \
	  signoff run signoff/$$level.toml --only $(CI_SIGNOFF_CHECKS) -j $(CI_JOBS) --out $(CI_DIR)/signoff/$$level \
	    > $(CI_DIR)/signoff/$$level.log 2>&1 & pids="$$pids $$!"; \
	done; \
	failed=0; for pid in $$pids; do wait $$pid || failed=1; done; \
	for level in $(CI_LEVELS); do cat $(CI_DIR)/signoff/$$level.log; done; \
	test $$failed -eq 0
	pids=""; for level in $(CI_LEVELS); do \
	  if $(call CI_BENCH_PASSED,$(CI_DIR)/signoff/$$level); then \
	    signoff run signoff/$$level.toml --only mutants -j $(CI_MUTANT_JOBS) --out $(CI_DIR)/mutants/$$level \
	      > $(CI_DIR)/mutants/$$level.log 2>&1 & pids="$$pids $$!"; \
	  else \
	    echo "$$level: mutants not run, since the bench does not pass yet (see signoff/pending)" > $(CI_DIR)/mutants/$$level.log; \
	  fi; \
	done; \
	failed=0; for pid in $$pids; do wait $$pid || failed=1; done; \
	for level in $(CI_LEVELS); do cat $(CI_DIR)/mutants/$$level.log; done; \
	test $$failed -eq 0

# CORE PARTITION THROUGH PLACEMENT
ci-core-place:
	$(MAKE) --no-print-directory core-place

# Unconstrained endpoints, constraints that match nothing, illegal macros and
# unconnected supplies, in every mode; then the floorplan and scan targets.
ci-core-gate:
	@mkdir -p $(CI_DIR)/ldpc_core
	@for mode in $(CI_MODES); do \
	  echo "report of the placed core in mode $$mode"; \
	  env REPORT_LEFS="$(CORE_LEFS)" REPORT_LIBS="$(CI_CORE_LIBS)" REPORT_DEF=$(CORE_PLACED_DEF) \
	    REPORT_SDC=constraints/ldpc_core_$$mode.sdc \
	    $(LAYPNR) -no_splash -exit scripts/flow_report.tcl > $(CI_DIR)/ldpc_core/report_$$mode.rpt 2>&1 || exit 1; \
	done
	python3 scripts/check_flow.py $(foreach mode,$(CI_MODES),$(CI_DIR)/ldpc_core/report_$(mode).rpt) \
	  $(foreach log,$(filter-out %.tmp.log,$(wildcard $(CORE_LOGS)/*.log)),--log $(log))
	python3 scripts/check_floorplan.py --level ldpc_core --def $(CORE_PLACED_DEF) --config $(CORE_FLOW)/config.mk \
	  --floorplan-def $(CORE_FLOORPLAN_DEF) $(foreach lef,$(CORE_LEFS),--lef $(lef))

# EQUIVALENCE
# eqcheck refuses inputs in its working folder and paths through a link, so it
# runs in the real folder with its inputs one level down. The chains drive
# scan_out, which the RTL ties low, so those ports leave both sides.
CI_EQUIV = $(CI_DIR)/equiv/ldpc_core

ci-core-equiv:
	rm -rf $(CI_EQUIV) && mkdir -p $(CI_EQUIV)/in
	env NETLIST_LEFS="$(CORE_LEFS)" NETLIST_DEF=$(CORE_PLACED_DEF) NETLIST_REMOVE_PORTS='scan_out*' \
	  NETLIST_OUT=$(CI_EQUIV)/in/placed.v $(LAYPNR) -no_splash -exit scripts/placed_netlist.tcl > $(CI_EQUIV)/netlist.log 2>&1 \
	  || { tail -20 $(CI_EQUIV)/netlist.log; exit 1; }
	cp -r $(CORE_DIR)/synth/stages $(CI_EQUIV)/in/stages
	$(GATESYN) ref --top ldpc_core $(foreach lib,$(CI_CORE_LIBS),--lib $(lib)) --remove-port scan_out \
	  --findings $(CI_EQUIV)/in/findings.txt -o $(CI_EQUIV)/in/rtl.v $(CI_CORE_RTL) > $(CI_EQUIV)/reference.log 2>&1 \
	  || { tail -20 $(CI_EQUIV)/reference.log; exit 1; }
	{ echo "input_paths:"; \
	  echo "  - ['in/rtl.v', 'in/rtl.v.boxes']"; \
	  echo "  - ['in/placed.v', 'in/rtl.v.boxes']"; \
	  echo "verilog_design1_top: 'ldpc_core'"; \
	  echo "verilog_design2_top: 'ldpc_core'"; \
	  libs=""; for lib in $(CI_CORE_LIBS); do libs="$$libs$${libs:+, }'$$lib'"; done; \
	  echo "liberty_files: [$$libs]"; \
	  echo "mode: replace"; \
	  echo "golden_x: dont_care"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['core_clk']"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "reset: {core_rst_n: 0}"; \
	  echo "reset_cycles: 4"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(CI_JOBS)"; \
	  echo "budget_wall_s: 1800"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; } > $(CI_EQUIV)/job.yaml
	cd $$(realpath $(CI_EQUIV)) && eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
	  grep -i "verdict" run.log | tail -3; test $$status -eq 0

# EARLY SIGN-OFF
# The core on its placed DEF. The top is placed on the views of the routed
# core, with its scan chains stitched, and judged on that DEF.
ci-early:
	signoff run signoff/ldpc_core.toml --early $(CORE_PLACED_DEF) -j $(CI_JOBS) --out $(CI_DIR)/early/ldpc_core
	$(MAKE) --no-print-directory top-place
	signoff run signoff/seashore_ldpc.toml --early $(TOP_PLACED_DEF) -j $(CI_JOBS) --out $(CI_DIR)/early/seashore_ldpc

# TOP FLOORPLAN AND SCAN TARGETS
ci-top-floorplan:
	python3 scripts/check_floorplan.py --level seashore_ldpc --def $(TOP_PLACED_DEF) --config $(TOP_FLOW)/config.mk \
	  $(foreach lef,$(CORE_LEFS) $(TOP_CORE_DIR)/ldpc_core.lef,--lef $(lef)) --block ldpc_core=$(CORE_PLACED_DEF)
