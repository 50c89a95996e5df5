# Top-level testbench: Verilator builds (the sign-off's engine) and Poppy runs

PDK_ROOT     ?= /opt/pdk
BENCH_BUILD  ?= build/bench
BENCH_SEED   ?= 1
BENCH_PERIOD ?= $(CORE_CLK_PERIOD)
BENCH_RUNS   ?= workload reveal config reset_core reset_link reset_sweep tap
BENCH_RUN    ?= workload

BENCH_RTL   = rtl/seashore_pkg.sv $(filter-out rtl/seashore_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BENCH_TB    = tb/seashore_tb.sv
BENCH_CELLS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
              $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
BENCH_SRAMS = $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/, \
                RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                RM_IHPSG13_1P_1024x64_c2_bm_bist.v \
                RM_IHPSG13_1P_2048x64_c2_bm_bist.v \
                RM_IHPSG13_1P_512x32_c2_bm_bist.v)
BENCH_BIN   = $(BENCH_BUILD)/verilator/Vseashore_tb

# The random start state of reset_sweep comes from Verilator's own plusarg.
bench_extra = $(if $(filter reset_sweep,$(1)),+verilator+rand+reset+2)

.PHONY: bench bench-build bench-one bench-sim

bench-build: $(BENCH_BIN)

$(BENCH_BIN): $(BENCH_RTL) $(BENCH_TB)
	mkdir -p $(BENCH_BUILD)
	verilator --binary --timing -j 4 --build-jobs 4 -Wno-fatal -Wno-lint -Wno-style \
	  -Wno-SPECIFYIGN -Wno-TIMESCALEMOD -Wno-ZERODLY --timescale 1ns/1ps +define+FUNCTIONAL \
	  --top-module seashore_tb --Mdir $(BENCH_BUILD)/verilator \
	  $(BENCH_RTL) $(BENCH_CELLS) $(BENCH_SRAMS) $(BENCH_TB) > $(BENCH_BUILD)/verilator.log 2>&1 \
	  || (tail -n 40 $(BENCH_BUILD)/verilator.log; exit 1)

bench: $(BENCH_BIN)
	@passed=0; failed=0; \
	for run in $(BENCH_RUNS); do \
	  extra=""; test $$run = reset_sweep && extra="+verilator+rand+reset+2"; \
	  start=$$(date +%s%N); \
	  $(BENCH_BIN) +test=$$run +seed=$(BENCH_SEED) $$extra +period_ns=$(BENCH_PERIOD) \
	    > $(BENCH_BUILD)/$$run.log 2>&1; \
	  milliseconds=$$((($$(date +%s%N) - start) / 1000000)); \
	  grep '^FIGURE' $(BENCH_BUILD)/$$run.log; \
	  if grep -v '^- ' $(BENCH_BUILD)/$$run.log | tail -n 1 | grep -qx 'BENCH PASS'; then \
	    passed=$$((passed + 1)); echo "$$run: pass ($$milliseconds ms)"; \
	  else \
	    failed=$$((failed + 1)); echo "$$run: FAIL ($$milliseconds ms)"; \
	    grep -E '^(ERROR|BENCH FAIL)' $(BENCH_BUILD)/$$run.log | head -n 5; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

bench-one: $(BENCH_BIN)
	$(BENCH_BIN) +test=$(BENCH_RUN) +seed=$(BENCH_SEED) $(call bench_extra,$(BENCH_RUN)) \
	  +period_ns=$(BENCH_PERIOD)

# Poppy compiles and runs in one step, in four states.
bench-sim:
	mkdir -p $(BENCH_BUILD)
	printf '%s\n' $(BENCH_RTL) $(BENCH_CELLS) $(BENCH_SRAMS) $(BENCH_TB) > $(BENCH_BUILD)/bench.f
	poppy sim -f $(BENCH_BUILD)/bench.f +define+FUNCTIONAL --top seashore_tb --seed $(BENCH_SEED) \
	  +test=$(BENCH_RUN) +seed=$(BENCH_SEED) +period_ns=$(BENCH_PERIOD)
