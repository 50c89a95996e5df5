# Min-sum offset tests: the reference model's tests, its record and the
# offset case set, and the offset run of tb/offset_tb.sv. Verilator builds the
# run as sign-off does; Poppy runs it in four states, on the RTL or on the
# netlists.

OFFSET_MODEL_DIR := build/model_offset
OFFSET_RUN_DIR   := build/offset_run
OFFSET_RTL_DIR   ?= rtl
OFFSET_TB        ?= tb/offset_tb.sv
OFFSET_CASES     ?= tests/cases/offset
OFFSET_RUNS      ?= registers decode reveal resets
OFFSET_RUN       ?= registers
OFFSET_SEED      ?= 1
OFFSET_PERIOD    ?= $(CORE_CLK_PERIOD)
OFFSET_THREADS   ?= 4
OFFSET_TIMEOUT   ?= 3600
OFFSET_PYTHON    = env OPENBLAS_NUM_THREADS=1 OMP_NUM_THREADS=1 PYTHONDONTWRITEBYTECODE=1 python3

OFFSET_RTL       = $(OFFSET_RTL_DIR)/seashore_pkg.sv \
                   $(filter-out $(OFFSET_RTL_DIR)/seashore_pkg.sv,$(sort $(wildcard $(OFFSET_RTL_DIR)/*.sv)))
OFFSET_BUILD     = $(OFFSET_RUN_DIR)/$(subst /,_,$(OFFSET_RTL_DIR))
OFFSET_BIN       = $(OFFSET_BUILD)/verilator/Voffset_tb

OFFSET_CASE_SETS := main zero_error reveal_fix adversarial entries_63 entries_33 short_reveal bad_tables offset

.PHONY: offset-model-test offset-record offset-cases offset-cases-check
.PHONY: offset-run-build offset-run offset-run-one offset-run-sim offset-run-gates offset-run-core-gates

# REFERENCE MODEL
offset-model-test:
	$(OFFSET_PYTHON) -m pytest -q -p no:cacheprovider model

offset-record:
	$(OFFSET_PYTHON) model/offset_record.py --cases tests/cases

# CASE SETS
# offset-cases rewrites the committed offset set; offset-cases-check makes
# every set again from the model and fails where one differs.
offset-cases:
	$(OFFSET_PYTHON) model/gen_vectors.py --only-offset --out tests/cases

offset-cases-check:
	rm -rf $(OFFSET_MODEL_DIR)/cases
	mkdir -p $(OFFSET_MODEL_DIR)
	$(OFFSET_PYTHON) model/gen_vectors.py --out $(OFFSET_MODEL_DIR)/cases > $(OFFSET_MODEL_DIR)/cases.log
	@status=0; \
	for set in $(OFFSET_CASE_SETS); do \
	  if diff -r -q $(OFFSET_MODEL_DIR)/cases/$$set tests/cases/$$set; then \
	    echo "$$set: same"; \
	  else \
	    echo "$$set: DIFFERS from the model"; status=1; \
	  fi; \
	done; \
	exit $$status

# OFFSET RUN
# OFFSET_RTL_DIR builds the same bench on another copy of the RTL.
offset-run-build: $(OFFSET_BIN)

$(OFFSET_BIN): $(OFFSET_RTL) $(OFFSET_TB)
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
# offset-run-sim runs the RTL, offset-run-gates the top's final netlist with
# the core's RTL, and offset-run-core-gates the core's final netlist in all
# four places with the top's RTL. Either netlist can be named instead, such
# as a synthesized one.
OFFSET_START        ?=
OFFSET_TOP_NETLIST  ?= $(TOP_RESULTS)/6_final.v
OFFSET_CORE_NETLIST ?= $(CORE_DIR)/ldpc_core_final.v
OFFSET_SIM_DIR      := $(OFFSET_RUN_DIR)/poppy

offset_poppy = timeout $(OFFSET_TIMEOUT) poppy sim -f $(OFFSET_SIM_DIR)/$(1).f -nospecify +define+FUNCTIONAL \
  --top offset_tb --seed $(OFFSET_SEED) --threads $(OFFSET_THREADS) --cache $(OFFSET_SIM_DIR)/cache $(OFFSET_START)

offset-run-sim: OFFSET_FILES = rtl
offset-run-gates: OFFSET_FILES = gates
offset-run-core-gates: OFFSET_FILES = core_gates

offset-run-sim offset-run-gates offset-run-core-gates: $(OFFSET_TB)
	mkdir -p $(OFFSET_SIM_DIR)/rtl $(OFFSET_SIM_DIR)/gates $(OFFSET_SIM_DIR)/core_gates
	printf '%s\n' $(OFFSET_RTL) $(BENCH_CELLS) $(BENCH_SRAMS) $(OFFSET_TB) > $(OFFSET_SIM_DIR)/rtl.f
	printf '%s\n' $(filter-out $(OFFSET_RTL_DIR)/seashore_ldpc.sv,$(OFFSET_RTL)) $(OFFSET_TOP_NETLIST) \
	  $(BENCH_CELLS) $(BENCH_SRAMS) $(OFFSET_TB) > $(OFFSET_SIM_DIR)/gates.f
	printf '%s\n' $(filter-out $(OFFSET_RTL_DIR)/ldpc_%,$(OFFSET_RTL)) $(OFFSET_CORE_NETLIST) \
	  $(BENCH_CELLS) $(BENCH_SRAMS) $(OFFSET_TB) > $(OFFSET_SIM_DIR)/core_gates.f
	$(call offset_loop,$(call offset_poppy,$(OFFSET_FILES)),$(OFFSET_SIM_DIR)/$(OFFSET_FILES))
