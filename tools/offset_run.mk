# Release 1.4 min-sum offset tests on the patched copy that eco-src makes:
# the reference model's tests, its record and the offset case set, and the
# offset run of the testbench. Verilator builds the run as sign-off does;
# Poppy runs it in four states.

OFFSET_SRC       ?= build/eco_src
OFFSET_MODEL_DIR := build/model_offset
OFFSET_RUN_DIR   := build/offset_run
OFFSET_RTL_DIR   ?= $(OFFSET_SRC)/rtl
OFFSET_TB        ?= $(OFFSET_RUN_DIR)/patched/tb/offset_tb.sv
OFFSET_CASES     ?= tests/cases/offset
OFFSET_RUNS      ?= registers decode reveal resets
OFFSET_RUN       ?= registers
OFFSET_SEED      ?= 1
OFFSET_PERIOD    ?= $(CORE_CLK_PERIOD)
OFFSET_THREADS   ?= 4
OFFSET_PYTHON    = env OPENBLAS_NUM_THREADS=1 OMP_NUM_THREADS=1 PYTHONDONTWRITEBYTECODE=1 python3

# The patched RTL comes from eco-src unless another copy is named.
OFFSET_RTL_DEPS  = $(if $(filter $(OFFSET_SRC)/rtl,$(OFFSET_RTL_DIR)),$(ECO_SRC_DONE))
OFFSET_RTL       = $(OFFSET_RTL_DIR)/seashore_pkg.sv \
                   $(filter-out $(OFFSET_RTL_DIR)/seashore_pkg.sv,$(sort $(wildcard $(OFFSET_RTL_DIR)/*.sv)))
OFFSET_BUILD     = $(OFFSET_RUN_DIR)/$(subst /,_,$(OFFSET_RTL_DIR))
OFFSET_BIN       = $(OFFSET_BUILD)/verilator/Voffset_tb

OFFSET_CASE_SETS := main zero_error reveal_fix adversarial bad_tables offset

.PHONY: offset-model-test offset-record offset-cases offset-cases-check
.PHONY: offset-tb offset-run-build offset-run offset-run-one offset-run-sim offset-run-gates offset-run-core-gates

# PATCHED MODEL
offset-model-test: eco-src
	cd $(OFFSET_SRC) && $(OFFSET_PYTHON) -m pytest -q -p no:cacheprovider model

offset-record: eco-src
	$(OFFSET_PYTHON) $(OFFSET_SRC)/model/offset_record.py --cases tests/cases

# CASE SETS
# offset-cases rewrites the committed offset set; offset-cases-check makes
# every set again from the patched model and fails where one differs.
offset-cases: eco-src
	$(OFFSET_PYTHON) $(OFFSET_SRC)/model/gen_vectors.py --only-offset --out tests/cases

offset-cases-check: eco-src
	rm -rf $(OFFSET_MODEL_DIR)/cases
	mkdir -p $(OFFSET_MODEL_DIR)
	$(OFFSET_PYTHON) $(OFFSET_SRC)/model/gen_vectors.py --out $(OFFSET_MODEL_DIR)/cases > $(OFFSET_MODEL_DIR)/cases.log
	@status=0; \
	for set in $(OFFSET_CASE_SETS); do \
	  if diff -r -q $(OFFSET_MODEL_DIR)/cases/$$set tests/cases/$$set; then \
	    echo "$$set: same"; \
	  else \
	    echo "$$set: DIFFERS from the patched model"; status=1; \
	  fi; \
	done; \
	exit $$status

# OFFSET RUN
# The bench file comes from its own patch, so that the run can also be built
# on another copy of the RTL, the frozen one included.
offset-tb: $(OFFSET_TB)

$(OFFSET_RUN_DIR)/patched/tb/offset_tb.sv: eco/offset_run.patch
	rm -rf $(OFFSET_RUN_DIR)/patched
	mkdir -p $(OFFSET_RUN_DIR)/patched
	patch -p1 -s -d $(OFFSET_RUN_DIR)/patched < eco/offset_run.patch
	touch $@

offset-run-build: $(OFFSET_BIN)

$(OFFSET_BIN): $(OFFSET_RTL_DEPS) $(OFFSET_TB)
	mkdir -p $(OFFSET_BUILD)
	verilator --binary --timing -j $(OFFSET_THREADS) --build-jobs $(OFFSET_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  -Wno-SPECIFYIGN -Wno-TIMESCALEMOD -Wno-ZERODLY --timescale 1ns/1ps +define+FUNCTIONAL \
	  --top-module offset_tb --Mdir $(OFFSET_BUILD)/verilator \
	  $(OFFSET_RTL) $(BENCH_CELLS) $(BENCH_SRAMS) $(OFFSET_TB) > $(OFFSET_BUILD)/verilator.log 2>&1 \
	  || (tail -n 40 $(OFFSET_BUILD)/verilator.log; exit 1)

# Every run of $(OFFSET_RUNS) with the command $(1), logs in $(2); a run
# passes when its last line is BENCH PASS.
define offset_loop
	@passed=0; failed=0; \
	for run in $(OFFSET_RUNS); do \
	  start=$$(date +%s%N); \
	  $(1) +test=$$run +seed=$(OFFSET_SEED) +cases=$(OFFSET_CASES) +period_ns=$(OFFSET_PERIOD) \
	    > $(2)/$$run.log 2>&1; \
	  milliseconds=$$((($$(date +%s%N) - start) / 1000000)); \
	  if grep -v '^- ' $(2)/$$run.log | tail -n 1 | grep -qx 'BENCH PASS'; then \
	    passed=$$((passed + 1)); echo "$$run: pass ($$milliseconds ms)"; \
	  else \
	    failed=$$((failed + 1)); echo "$$run: FAIL ($$milliseconds ms)"; \
	    grep -E '^(ERROR|BENCH FAIL)|rror' $(2)/$$run.log | head -n 5; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
endef

offset-run: $(OFFSET_BIN)
	$(call offset_loop,$(OFFSET_BIN),$(OFFSET_BUILD))

offset-run-one: $(OFFSET_BIN)
	$(OFFSET_BIN) +test=$(OFFSET_RUN) +seed=$(OFFSET_SEED) +cases=$(OFFSET_CASES) +period_ns=$(OFFSET_PERIOD)

# POPPY
# Four states, from X unless OFFSET_START gives Poppy's -initreg random:N.
# offset-run-sim runs the RTL, offset-run-gates the ECO's synthesized top
# with the core's RTL, and offset-run-core-gates the synthesized core in all
# four places with the top's RTL.
OFFSET_START        ?=
OFFSET_TOP_NETLIST  ?= build/seashore_ldpc_eco/synth/seashore_ldpc.v
OFFSET_CORE_NETLIST ?= build/ldpc_core_eco/synth/ldpc_core.v
OFFSET_SIM_DIR      := $(OFFSET_RUN_DIR)/poppy

offset_poppy = poppy sim -f $(OFFSET_SIM_DIR)/$(1).f -nospecify +define+FUNCTIONAL --top offset_tb \
  --seed $(OFFSET_SEED) --threads $(OFFSET_THREADS) --cache $(OFFSET_SIM_DIR)/cache $(OFFSET_START)

offset-run-sim: OFFSET_FILES = rtl
offset-run-gates: OFFSET_FILES = gates
offset-run-core-gates: OFFSET_FILES = core_gates

offset-run-sim offset-run-gates offset-run-core-gates: $(OFFSET_RTL_DEPS) $(OFFSET_TB)
	mkdir -p $(OFFSET_SIM_DIR)/rtl $(OFFSET_SIM_DIR)/gates $(OFFSET_SIM_DIR)/core_gates
	printf '%s\n' $(OFFSET_RTL) $(BENCH_CELLS) $(BENCH_SRAMS) $(OFFSET_TB) > $(OFFSET_SIM_DIR)/rtl.f
	printf '%s\n' $(filter-out $(OFFSET_RTL_DIR)/seashore_ldpc.sv,$(OFFSET_RTL)) $(OFFSET_TOP_NETLIST) \
	  $(BENCH_CELLS) $(BENCH_SRAMS) $(OFFSET_TB) > $(OFFSET_SIM_DIR)/gates.f
	printf '%s\n' $(filter-out $(OFFSET_RTL_DIR)/ldpc_%,$(OFFSET_RTL)) $(OFFSET_CORE_NETLIST) \
	  $(BENCH_CELLS) $(BENCH_SRAMS) $(OFFSET_TB) > $(OFFSET_SIM_DIR)/core_gates.f
	$(call offset_loop,$(call offset_poppy,$(OFFSET_FILES)),$(OFFSET_SIM_DIR)/$(OFFSET_FILES))
