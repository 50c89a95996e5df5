# Release 1.4 equivalence proofs, all run by eqcheck in build/eco_proof.
#
# eco-proof-core and eco-proof-top prove that the patched RTL with the offset
# held at its reset value equals the 1.3 RTL at every port and macro pin, from
# reset. The offset is held in a copy of the patched RTL made for the proof
# alone. In the core, the load enable of the job register (offset_load) is
# tied off. At the top, the write enable of register 0x44 (offset_write) is
# tied off, and address 0x44 is decoded as unknown again, as 1.3 does, so
# that a write to it is refused with BAD_CONFIG; the decode of every other
# address stays as patched. Every other new register is loaded from those
# two, so all of them hold zero.
#
# eqcheck takes a netlist as the candidate, so Yosys writes that copy as a
# netlist of its generic gates and flip-flops. Its plain optimization runs on
# the way, which propagates constants, removes the new registers, since they
# never leave zero, and may merge or drop other registers; assertions are
# deleted and undefined bits set to zero. The flip-flops are named after their
# outputs, as synthesis names them. The cores and macros stay boxes.
#
# core-eco-equiv and top-eco-equiv prove a routed netlist (ECO_CORE_NETLIST,
# ECO_TOP_NETLIST) equal to the RTL in ECO_EQUIV_RTL (the patched copy by
# default) with scan_en at zero, the scan outputs taken off both sides, and
# every clock named.

ECO_PROOF_DIR := build/eco_proof
ECO_PROOF_THREADS ?= 4
ECO_PROOF_BUDGET ?= 3600

ECO_PROOF_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
ECO_PROOF_CELLS := $(ECO_PROOF_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
ECO_PROOF_SRAMS := $(addprefix $(ECO_PROOF_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_,512x32_c2_bm_bist_slow_1p08V_125C.lib \
  1024x64_c2_bm_bist_slow_1p08V_125C.lib 2048x64_c2_bm_bist_slow_1p08V_125C.lib)
ECO_PROOF_CORE_LIB ?= build/ldpc_core/abstract/ldpc_core_slow.lib

# The core's RTL files of the 1.3 description, taken from folder $(1)
eco_core_files = $(patsubst rtl/%,$(1)/%,$(shell python3 -c "import json; print(' '.join(json.load(open('designs/ldpc_core.json'))['files']))"))
# The top's RTL files from folder $(1), as top.mk reads them, with the package
# first: the core's own file only gives the box its ports
eco_top_files = $(1)/seashore_pkg.sv \
  $(filter-out $(wildcard $(1)/ldpc_*.sv) $(1)/seashore_pkg.sv,$(sort $(wildcard $(1)/*.sv))) $(1)/ldpc_core.sv

# $(1): list of Liberty files, as a YAML list
eco_yaml_list = [$(subst $(eval) ,$(comma) ,$(foreach file,$(1),'$(abspath $(file))'))]
comma := ,

# Yosys writes the candidate: $(1) top, $(2) files, $(3) Liberty files of the
# cells that stay boxes, $(4) output, $(5) log. Assertions are deleted, since
# the reference drops them too.
define eco_generic_netlist
	yosys -q -l $(5) -p "$(foreach lib,$(3),read_liberty -lib $(lib);) \
	  read_slang --top $(1) --empty-blackboxes $(2); hierarchy -top $(1); proc; flatten; delete t:\$$check; \
	  opt_clean; memory_map; opt -nodffe -nosdff; techmap; opt -nodffe -nosdff; \
	  setundef -zero -undriven; setundef -zero; opt_clean; setparam -unset LANES t:ldpc_core; \
	  rename -wire t:\$$_*DFF*; stat; write_verilog -noexpr -noattr $(4)" > /dev/null \
	  || { tail -20 $(5); exit 1; }
endef

# Edits file $(1) of a proof's copy with the sed command $(3) on the line
# that matches $(2), which must be found exactly once.
define eco_tie
	test $$(grep -c "$(2)" $(1)) -eq 1 || { echo "$(1): '$(2)' is not found exactly once"; exit 1; }
	sed -i "/$(2)/$(3)" $(1)
	grep -n -A1 "$(2)" $(1)
endef

# $(1): folder, $(2): top, $(3): golden, $(4): candidate, $(5): Liberty files,
# $(6): clocks, $(7): further job lines
define eco_job
	{ echo "input_paths:"; \
	  echo "  - ['in/$(3)', 'in/$(3).boxes']"; \
	  echo "  - ['in/$(4)', 'in/$(3).boxes']"; \
	  echo "verilog_design1_top: '$(2)'"; \
	  echo "verilog_design2_top: '$(2)'"; \
	  echo "liberty_files: $(call eco_yaml_list,$(5))"; \
	  echo "mode: replace"; \
	  echo "golden_x: dont_care"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(6)]"; \
	  $(7) \
	  echo "threads: $(ECO_PROOF_THREADS)"; \
	  echo "budget_wall_s: $(ECO_PROOF_BUDGET)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; } > $(1)/job.yaml
endef

# $(1): folder. Only exit 0 passes; the verdict line and the run time are kept.
define eco_run
	cd $$(realpath $(1)) && start=$$(date +%s) && eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
	  grep -i "verdict" run.log | tail -2; echo "eqcheck exit $$status after $$(( $$(date +%s) - start )) s"; \
	  test $$status -eq 0
endef

.PHONY: eco-proof eco-proof-core eco-proof-top core-eco-equiv top-eco-equiv

eco-proof: eco-proof-core eco-proof-top

# RESET OFFSET, CORE
ECO_PROOF_CORE := $(ECO_PROOF_DIR)/core_reset
ECO_PROOF_RTL13 ?= rtl
ECO_PROOF_RTL14 ?= $(ECO_SRC_DIR)/rtl
ECO_PROOF_CORE_LIBS = $(ECO_PROOF_CELLS) $(ECO_PROOF_SRAMS)

eco-proof-core: $(ECO_SRC_DONE)
	rm -rf $(ECO_PROOF_CORE) && mkdir -p $(ECO_PROOF_CORE)/in
	mkdir -p $(ECO_PROOF_CORE)/rtl && cp $(ECO_PROOF_RTL14)/*.sv $(ECO_PROOF_CORE)/rtl/
	$(call eco_tie,$(ECO_PROOF_CORE)/rtl/ldpc_load_control.sv,assign offset_load = ,s/= /= 1'b0 \&\& /)
	$(GATESYN) ref --top ldpc_core $(foreach lib,$(ECO_PROOF_CORE_LIBS),--lib $(lib)) \
	  --findings $(ECO_PROOF_CORE)/in/findings.txt -o $(ECO_PROOF_CORE)/in/rtl13.v \
	  $(call eco_core_files,$(ECO_PROOF_RTL13)) > $(ECO_PROOF_CORE)/reference.log 2>&1 \
	  || { tail -20 $(ECO_PROOF_CORE)/reference.log; exit 1; }
	$(call eco_generic_netlist,ldpc_core,$(call eco_core_files,$(ECO_PROOF_CORE)/rtl),$(ECO_PROOF_CORE_LIBS),$(ECO_PROOF_CORE)/in/rtl14.v,$(ECO_PROOF_CORE)/yosys.log)
	$(call eco_job,$(ECO_PROOF_CORE),ldpc_core,rtl13.v,rtl14.v,$(ECO_PROOF_CORE_LIBS),'core_clk', \
	  echo "fine_cells: both"; \
	  echo "reset: {core_rst_n: 0}"; \
	  echo "reset_cycles: 4";)
	$(call eco_run,$(ECO_PROOF_CORE))

# RESET OFFSET, TOP
# The cores are boxes, given their ports by the core's own file and timed by
# the slow view of the 1.3 core, whose ports 1.4 keeps.
ECO_PROOF_TOP := $(ECO_PROOF_DIR)/top_reset
ECO_PROOF_TOP_LIBS = $(ECO_PROOF_CELLS) $(ECO_PROOF_SRAMS) $(ECO_PROOF_CORE_LIB)

eco-proof-top: $(ECO_SRC_DONE)
	rm -rf $(ECO_PROOF_TOP) && mkdir -p $(ECO_PROOF_TOP)/in
	mkdir -p $(ECO_PROOF_TOP)/rtl && cp $(ECO_PROOF_RTL14)/*.sv $(ECO_PROOF_TOP)/rtl/
	$(call eco_tie,$(ECO_PROOF_TOP)/rtl/recon_controller.sv,config_bad = config_value\[34:2\] != '0;,a\    if (config_address == 8'h44) config_bad = 1'b1;)
	$(call eco_tie,$(ECO_PROOF_TOP)/rtl/recon_controller.sv,assign offset_write = ,s/= /= 1'b0 \&\& /)
	sed -n '/^module ldpc_core/,/^);/p' $(ECO_PROOF_TOP)/rtl/ldpc_core.sv > $(ECO_PROOF_TOP)/core_ports.sv
	echo endmodule >> $(ECO_PROOF_TOP)/core_ports.sv
	$(GATESYN) ref --top seashore_ldpc $(foreach lib,$(ECO_PROOF_TOP_LIBS),--lib $(lib)) \
	  --findings $(ECO_PROOF_TOP)/in/findings.txt -o $(ECO_PROOF_TOP)/in/rtl13.v \
	  $(call eco_top_files,$(ECO_PROOF_RTL13)) > $(ECO_PROOF_TOP)/reference.log 2>&1 \
	  || { tail -20 $(ECO_PROOF_TOP)/reference.log; exit 1; }
	$(call eco_generic_netlist,seashore_ldpc,$(patsubst $(ECO_PROOF_RTL14)/%,$(ECO_PROOF_TOP)/rtl/%, \
	  $(filter-out %/ldpc_core.sv,$(call eco_top_files,$(ECO_PROOF_RTL14)))) $(ECO_PROOF_TOP)/core_ports.sv,$(ECO_PROOF_CELLS) $(ECO_PROOF_SRAMS),$(ECO_PROOF_TOP)/in/rtl14.v,$(ECO_PROOF_TOP)/yosys.log)
	$(call eco_job,$(ECO_PROOF_TOP),seashore_ldpc,rtl13.v,rtl14.v,$(ECO_PROOF_TOP_LIBS),'core_clk'$(comma) 'link_clk'$(comma) 'tck', \
	  echo "fine_cells: both"; \
	  echo "control_rule: off"; \
	  echo "reset: {core_rst_n: 0$(comma) link_rst_n: 0$(comma) trst_n: 0}"; \
	  echo "reset_cycles: 4";)
	$(call eco_run,$(ECO_PROOF_TOP))

# ROUTED NETLIST AGAINST RTL
# The netlist is read by laypnr with the level's LEF and written again without
# its scan outputs, which the RTL ties low. The flow writes its netlists
# without fill and tap cells. The stages of both syntheses guide the search,
# since an ECO netlist holds the logic of both.
ECO_CORE_NETLIST ?= $(ECO_CORE_DIR)/ldpc_core_final.v
ECO_TOP_NETLIST ?= $(ECO_TOP_DIR)/seashore_ldpc_final.v
ECO_EQUIV_RTL ?= $(ECO_SRC_DIR)/rtl
ECO_CORE_STAGES ?= $(ECO_CORE_SYNTH)/stages $(CORE_DIR)/synth/stages
ECO_TOP_STAGES ?= $(ECO_TOP_SYNTH)/stages $(TOP_DIR)/synth/stages
ECO_TOP_CORE_LEF ?= build/ldpc_core/abstract/ldpc_core.lef
ECO_CORE_EQUIV := $(ECO_PROOF_DIR)/core_equiv
ECO_TOP_EQUIV := $(ECO_PROOF_DIR)/top_equiv

# $(1): folder, $(2): stage folders. The job's hints list is written to
# $(1)/hints.txt.
define eco_hints
	index=0; hints=""; for stages in $(2); do \
	  cp -r $$stages $(1)/in/stages_$$index; hints="$$hints$${hints:+, }'in/stages_$$index'"; index=$$((index + 1)); \
	done; echo "hints: [$$hints]" > $(1)/hints.txt
endef

# $(1): folder, $(2): top, $(3): LEF files, $(4): netlist
define eco_netlist_copy
	env NETLIST_LEFS="$(3)" NETLIST_VERILOG=$(4) NETLIST_TOP=$(2) NETLIST_REMOVE_PORTS='scan_out*' \
	  NETLIST_OUT=$(1)/in/final.v $(LAYPNR) -no_splash -exit scripts/placed_netlist.tcl > $(1)/netlist.log 2>&1 \
	  || { tail -20 $(1)/netlist.log; exit 1; }
endef

core-eco-equiv:
	rm -rf $(ECO_CORE_EQUIV) && mkdir -p $(ECO_CORE_EQUIV)/in
	$(call eco_netlist_copy,$(ECO_CORE_EQUIV),ldpc_core,$(CORE_LEFS),$(ECO_CORE_NETLIST))
	$(call eco_hints,$(ECO_CORE_EQUIV),$(ECO_CORE_STAGES))
	$(GATESYN) ref --top ldpc_core $(foreach lib,$(ECO_PROOF_CORE_LIBS),--lib $(lib)) --remove-port scan_out \
	  --findings $(ECO_CORE_EQUIV)/in/findings.txt -o $(ECO_CORE_EQUIV)/in/rtl.v \
	  $(call eco_core_files,$(ECO_EQUIV_RTL)) > $(ECO_CORE_EQUIV)/reference.log 2>&1 \
	  || { tail -20 $(ECO_CORE_EQUIV)/reference.log; exit 1; }
	$(call eco_job,$(ECO_CORE_EQUIV),ldpc_core,rtl.v,final.v,$(ECO_PROOF_CORE_LIBS),'core_clk', \
	  echo "constants: {scan_en: 0}"; \
	  echo "reset: {core_rst_n: 0}"; \
	  echo "reset_cycles: 4"; \
	  cat $(ECO_CORE_EQUIV)/hints.txt;)
	$(call eco_run,$(ECO_CORE_EQUIV))

top-eco-equiv:
	rm -rf $(ECO_TOP_EQUIV) && mkdir -p $(ECO_TOP_EQUIV)/in
	$(call eco_netlist_copy,$(ECO_TOP_EQUIV),seashore_ldpc,$(KIT_TECH_LEF) $(KIT_CELL_LEF) $(ECO_TOP_CORE_LEF) \
	  $(TOP_SRAM)/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef,$(ECO_TOP_NETLIST))
	$(call eco_hints,$(ECO_TOP_EQUIV),$(ECO_TOP_STAGES))
	$(GATESYN) ref --top seashore_ldpc $(foreach lib,$(ECO_PROOF_TOP_LIBS),--lib $(lib)) --remove-port scan_out \
	  --findings $(ECO_TOP_EQUIV)/in/findings.txt -o $(ECO_TOP_EQUIV)/in/rtl.v \
	  $(call eco_top_files,$(ECO_EQUIV_RTL)) > $(ECO_TOP_EQUIV)/reference.log 2>&1 \
	  || { tail -20 $(ECO_TOP_EQUIV)/reference.log; exit 1; }
	$(call eco_job,$(ECO_TOP_EQUIV),seashore_ldpc,rtl.v,final.v,$(ECO_PROOF_TOP_LIBS),'core_clk'$(comma) 'link_clk'$(comma) 'tck', \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0$(comma) test_mode: 0}"; \
	  echo "reset: {core_rst_n: 0$(comma) link_rst_n: 0$(comma) trst_n: 0}"; \
	  echo "reset_cycles: 4"; \
	  cat $(ECO_TOP_EQUIV)/hints.txt;)
	$(call eco_run,$(ECO_TOP_EQUIV))
