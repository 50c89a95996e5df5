# Unit testbenches on the simulator, and their Verilator builds

PDK_ROOT   ?= /opt/pdk
UNIT_BUILD ?= build/unit
UNIT_SEED  ?= 1

KIT_CELLS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
            $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
KIT_SRAMS = $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/, \
              RM_IHPSG13_1P_core_behavioral_bm_bist.v \
              RM_IHPSG13_1P_1024x64_c2_bm_bist.v \
              RM_IHPSG13_1P_2048x64_c2_bm_bist.v \
              RM_IHPSG13_1P_512x32_c2_bm_bist.v)

.PHONY: unit-decoder unit-decoder-verilator unit-core unit-core-verilator

unit-decoder:
	mkdir -p $(UNIT_BUILD)
	poppy sim -f tests/unit/ldpc_decoder.f +define+FUNCTIONAL $(KIT_CELLS) $(KIT_SRAMS) \
	  --top ldpc_decoder_tb --seed $(UNIT_SEED) +seed=$(UNIT_SEED) > $(UNIT_BUILD)/ldpc_decoder.log 2>&1; \
	  status=$$?; cat $(UNIT_BUILD)/ldpc_decoder.log; \
	  test $$status -eq 0 && tail -n 1 $(UNIT_BUILD)/ldpc_decoder.log | grep -qx 'BENCH PASS'

unit-decoder-verilator:
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
	  +define+FUNCTIONAL --top-module ldpc_decoder_tb --Mdir $(UNIT_BUILD)/ldpc_decoder_verilator \
	  -f tests/unit/ldpc_decoder.f $(KIT_CELLS) $(KIT_SRAMS)
	$(UNIT_BUILD)/ldpc_decoder_verilator/Vldpc_decoder_tb +seed=$(UNIT_SEED) > $(UNIT_BUILD)/ldpc_decoder_verilator.log 2>&1; \
	  status=$$?; cat $(UNIT_BUILD)/ldpc_decoder_verilator.log; \
	  test $$status -eq 0 && grep -v '^- ' $(UNIT_BUILD)/ldpc_decoder_verilator.log | tail -n 1 | grep -qx 'BENCH PASS'

unit-core:
	mkdir -p $(UNIT_BUILD)
	poppy sim -f tests/unit/ldpc_core.f +define+FUNCTIONAL $(KIT_CELLS) $(KIT_SRAMS) \
	  --top ldpc_core_tb --seed $(UNIT_SEED) > $(UNIT_BUILD)/ldpc_core.log 2>&1; \
	  status=$$?; cat $(UNIT_BUILD)/ldpc_core.log; \
	  test $$status -eq 0 && tail -n 1 $(UNIT_BUILD)/ldpc_core.log | grep -qx 'BENCH PASS'

unit-core-verilator:
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
	  +define+FUNCTIONAL --top-module ldpc_core_tb --Mdir $(UNIT_BUILD)/ldpc_core_verilator \
	  -f tests/unit/ldpc_core.f $(KIT_CELLS) $(KIT_SRAMS)
	$(UNIT_BUILD)/ldpc_core_verilator/Vldpc_core_tb +verilator+seed+$(UNIT_SEED) > $(UNIT_BUILD)/ldpc_core_verilator.log 2>&1; \
	  status=$$?; cat $(UNIT_BUILD)/ldpc_core_verilator.log; \
	  test $$status -eq 0 && grep -v '^- ' $(UNIT_BUILD)/ldpc_core_verilator.log | tail -n 1 | grep -qx 'BENCH PASS'

# Top-level units: each bench is tests/unit/NAME_tb.sv with its file list NAME.f
TOP_UNITS = link_fifo packet_parser jtag_tap

.PHONY: unit-top unit-top-verilator

unit-top: $(addprefix unit-top-,$(TOP_UNITS))

unit-top-verilator: $(addsuffix -verilator,$(addprefix unit-top-,$(TOP_UNITS)))

unit-top-%:
	mkdir -p $(UNIT_BUILD)
	poppy sim -f tests/unit/$*.f $(KIT_CELLS) --top $*_tb --seed $(UNIT_SEED) > $(UNIT_BUILD)/$*.log 2>&1; \
	  status=$$?; cat $(UNIT_BUILD)/$*.log; \
	  test $$status -eq 0 && tail -n 1 $(UNIT_BUILD)/$*.log | grep -qx 'BENCH PASS'

unit-top-%-verilator:
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
	  +define+FUNCTIONAL --top-module $*_tb --Mdir $(UNIT_BUILD)/$*_verilator -f tests/unit/$*.f $(KIT_CELLS)
	$(UNIT_BUILD)/$*_verilator/V$*_tb +verilator+seed+$(UNIT_SEED) > $(UNIT_BUILD)/$*_verilator.log 2>&1; \
	  status=$$?; cat $(UNIT_BUILD)/$*_verilator.log; \
	  test $$status -eq 0 && grep -v '^- ' $(UNIT_BUILD)/$*_verilator.log | tail -n 1 | grep -qx 'BENCH PASS'
