# Proofs that rtl/ equals release 1.4's RTL, which was the RTL of release 1.3
# with the patches of its eco/ folder applied. eqcheck runs each proof in
# build/rtl_proof, with the 1.4 copy as the reference and rtl/ as the
# candidate, and only exit 0 passes.
#
# eqcheck takes a netlist as the candidate, so Yosys writes rtl/ as a netlist
# of its generic gates and flip-flops. Its plain optimization runs on the way,
# which propagates constants and may merge or drop registers; assertions are
# deleted and undefined bits set to zero. The flip-flops are named after their
# outputs, as synthesis names them. Macros and clock gates stay cells, and at
# the top the four cores are boxes compared at their pins, since the core's
# own proof covers what lies inside them.

RTL14_COMMIT := 5c3b3d9
RTL14_DIR := build/rtl14
RTL_PROOF_DIR := build/rtl_proof
RTL_PROOF_THREADS ?= 4
RTL_PROOF_BUDGET ?= 3600

RTL_PROOF_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
RTL_PROOF_CELLS = $(RTL_PROOF_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
RTL_PROOF_SRAMS = $(addprefix $(RTL_PROOF_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_,512x32_c2_bm_bist_slow_1p08V_125C.lib \
  1024x64_c2_bm_bist_slow_1p08V_125C.lib 2048x64_c2_bm_bist_slow_1p08V_125C.lib)
RTL_PROOF_LIBS = $(RTL_PROOF_CELLS) $(RTL_PROOF_SRAMS)

# The RTL files of a level's design description, taken from folder $(2)
proof_files = $(patsubst rtl/%,$(2)/%,$(shell python3 -c "import json; print(' '.join(json.load(open('designs/$(1).json'))['files']))"))
proof_core_files = $(call proof_files,ldpc_core,$(1))
# The top's own files from folder $(1), with the package first and the core's
# file last, which only gives the box its ports
proof_top_files = $(1)/seashore_pkg.sv \
  $(filter-out $(1)/ldpc_% $(1)/seashore_pkg.sv,$(call proof_files,seashore_ldpc,$(1))) $(1)/ldpc_core.sv

# $(1): list of Liberty files, as a YAML list
proof_yaml_list = [$(subst $(eval) ,$(comma) ,$(foreach file,$(1),'$(abspath $(file))'))]
comma := ,

.PHONY: rtl14 rtl-proof-core rtl-proof-top rtl-proof rtl-proof-test

# RELEASE 1.4 RTL
# The rtl and eco folders of the release commit, with every patch of that
# eco folder that changes rtl/ applied as make applied it then. A patch that
# leaves a reject or needs fuzz stops the build.
rtl14: $(RTL14_DIR)/applied.txt

$(RTL14_DIR)/applied.txt:
	git cat-file -e $(RTL14_COMMIT)^{commit} || { echo "commit $(RTL14_COMMIT) of release 1.4 is not in this clone"; exit 1; }
	rm -rf $(RTL14_DIR) && mkdir -p $(RTL14_DIR)
	git archive --format=tar $(RTL14_COMMIT) rtl eco | tar -xf - -C $(RTL14_DIR)
	: > $@.tmp
	for patch in $(RTL14_DIR)/eco/*.patch; do \
	  if grep -q '^+++ b/rtl/' $$patch; then \
	    patch -d $(RTL14_DIR) -p1 --no-backup-if-mismatch --forward --fuzz=0 --reject-file=- \
	      -i $$(realpath $$patch) > $(RTL14_DIR)/patch.log 2>&1 \
	      || { cat $(RTL14_DIR)/patch.log; echo "$$patch does not apply"; exit 1; }; \
	    { echo "$$(basename $$patch)"; sed 's/^/  /' $(RTL14_DIR)/patch.log; } >> $@.tmp; \
	  else \
	    echo "$$(basename $$patch): changes no RTL" >> $@.tmp; \
	  fi; \
	done
	mv $@.tmp $@
	cat $@

# PROOF STEPS
# Yosys writes the candidate: $(1) top, $(2) files, $(3) Liberty files of the
# cells that stay cells, $(4) output, $(5) log. Assertions are deleted, since
# the reference drops them too.
define proof_generic_netlist
	yosys -q -l $(5) -p "$(foreach lib,$(3),read_liberty -lib $(lib);) \
	  read_slang --top $(1) --empty-blackboxes $(2); hierarchy -top $(1); proc; flatten; delete t:\$$check; \
	  opt_clean; memory_map; opt -nodffe -nosdff; techmap; opt -nodffe -nosdff; \
	  setundef -zero -undriven; setundef -zero; opt_clean; setparam -unset LANES t:ldpc_core; \
	  rename -wire t:\$$_*DFF*; stat; write_verilog -noexpr -noattr $(4)" > /dev/null \
	  || { tail -20 $(5); exit 1; }
endef

# $(1): folder, $(2): top, $(3): golden, $(4): candidate, $(5): Liberty files,
# $(6): clocks, $(7): further job lines, $(8): time budget in seconds
define proof_job
	{ echo "input_paths:"; \
	  echo "  - ['in/$(3)', 'in/$(3).boxes']"; \
	  echo "  - ['in/$(4)', 'in/$(3).boxes']"; \
	  echo "verilog_design1_top: '$(2)'"; \
	  echo "verilog_design2_top: '$(2)'"; \
	  echo "liberty_files: $(call proof_yaml_list,$(5))"; \
	  echo "mode: replace"; \
	  echo "golden_x: dont_care"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(6)]"; \
	  $(7) \
	  echo "threads: $(RTL_PROOF_THREADS)"; \
	  echo "budget_wall_s: $(8)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; } > $(1)/job.yaml
endef

# $(1): folder. eqcheck refuses inputs in its working folder and paths
# through a link, so it runs in the real folder with its inputs one level
# down. Its exit status is kept in $(1)/status; the verdict line and the run
# time are printed.
define proof_run
	cd $$(realpath $(1)) && start=$$(date +%s) && { eqcheck --config job.yaml > run.log 2>&1; echo $$? > status; }; \
	  grep -i "verdict" run.log | tail -2; echo "eqcheck exit $$(cat status) after $$(( $$(date +%s) - start )) s"
endef

# Further lines of each level's job
RTL_PROOF_CORE_JOB = echo "fine_cells: both"; echo "reset: {core_rst_n: 0}"; echo "reset_cycles: 4";
RTL_PROOF_TOP_JOB = echo "fine_cells: both"; echo "control_rule: off"; \
  echo "reset: {core_rst_n: 0, link_rst_n: 0, trst_n: 0}"; echo "reset_cycles: 4";
RTL_PROOF_TOP_CLOCKS = 'core_clk', 'link_clk', 'tck'

# $(1): folder, $(2): candidate RTL folder, $(3): time budget in seconds
define proof_core
	rm -rf $(1) && mkdir -p $(1)/in
	$(GATESYN) ref --top ldpc_core $(foreach lib,$(RTL_PROOF_LIBS),--lib $(lib)) --findings $(1)/in/findings.txt -o $(1)/in/rtl14.v $(call proof_core_files,$(RTL14_DIR)/rtl) > $(1)/reference.log 2>&1 || { tail -20 $(1)/reference.log; exit 1; }
	$(call proof_generic_netlist,ldpc_core,$(call proof_core_files,$(2)),$(RTL_PROOF_LIBS),$(1)/in/rtl.v,$(1)/yosys.log)
	$(call proof_job,$(1),ldpc_core,rtl14.v,rtl.v,$(RTL_PROOF_LIBS),'core_clk',$(RTL_PROOF_CORE_JOB),$(3))
	$(call proof_run,$(1))
endef

# The cores are boxes on both sides: the reference names them so, and the
# candidate gets the core's ports alone, cut from its own file.
define proof_top
	rm -rf $(1) && mkdir -p $(1)/in
	sed -n '/^module ldpc_core/,/^);/p' $(2)/ldpc_core.sv > $(1)/core_ports.sv
	echo endmodule >> $(1)/core_ports.sv
	$(GATESYN) ref --top seashore_ldpc $(foreach lib,$(RTL_PROOF_LIBS),--lib $(lib)) --blackbox ldpc_core --findings $(1)/in/findings.txt -o $(1)/in/rtl14.v $(call proof_top_files,$(RTL14_DIR)/rtl) > $(1)/reference.log 2>&1 || { tail -20 $(1)/reference.log; exit 1; }
	$(call proof_generic_netlist,seashore_ldpc,$(filter-out %/ldpc_core.sv,$(call proof_top_files,$(2))) $(1)/core_ports.sv,$(RTL_PROOF_LIBS),$(1)/in/rtl.v,$(1)/yosys.log)
	$(call proof_job,$(1),seashore_ldpc,rtl14.v,rtl.v,$(RTL_PROOF_LIBS),$(RTL_PROOF_TOP_CLOCKS),$(RTL_PROOF_TOP_JOB),$(3))
	$(call proof_run,$(1))
endef

# PROOFS
rtl-proof: rtl-proof-core rtl-proof-top

rtl-proof-core: $(RTL14_DIR)/applied.txt
	$(call proof_core,$(RTL_PROOF_DIR)/core,rtl,$(RTL_PROOF_BUDGET))
	test "$$(cat $(RTL_PROOF_DIR)/core/status)" = 0

rtl-proof-top: $(RTL14_DIR)/applied.txt
	$(call proof_top,$(RTL_PROOF_DIR)/top,rtl,$(RTL_PROOF_BUDGET))
	test "$$(cat $(RTL_PROOF_DIR)/top/status)" = 0

# PROOFS ON A WRONG COPY
# Each proof runs once on a copy of rtl/ with one operator or constant
# changed, and passes only where eqcheck finds a difference (exit 1) or gives
# no answer (exit 2). The core's copy drops ld_ready one word early, and the
# top's keeps in_ready through a core reset alone. Both show at the ports
# within a few cycles, so eqcheck can give the trace. A change that shows only
# after a decode, such as one in the offset logic, ends as exit 2 at the
# budget instead.
RTL_PROOF_TEST_BUDGET ?= 1200
RTL_WRONG_CORE_FILE ?= ldpc_core_ports.sv
RTL_WRONG_CORE_LINE ?= ld_ready_q <= ({1'b0, count_next} + {2'b0, ld_ready_q}) <= 3'd2;
RTL_WRONG_CORE_EDIT ?= s/<= 3'd2;/<= 3'd1;/
RTL_WRONG_TOP_FILE ?= link_rx.sv
RTL_WRONG_TOP_LINE ?= assign ready_rst_n = rst_n & core_rst_n;
RTL_WRONG_TOP_EDIT ?= s/ & / | /

# $(1): folder of the copy, $(2): file, $(3): line, which must be found
# exactly once, $(4): sed command on that line
define proof_wrong_copy
	rm -rf $(1) && mkdir -p $(1)
	cp rtl/*.sv $(1)/
	test "$$(grep -c "$(3)" $(1)/$(2))" = 1 || { echo "$(1)/$(2): '$(3)' is not found exactly once"; exit 1; }
	sed -i "/$(3)/$(4)" $(1)/$(2)
	! diff rtl/$(2) $(1)/$(2)
endef

# $(1): proof folder
define proof_caught
	@case "$$(cat $(1)/status)" in \
	  1) echo "$(1): the wrong copy is told apart";; \
	  2) echo "$(1): no proof for the wrong copy";; \
	  *) echo "$(1): eqcheck exit $$(cat $(1)/status) on the wrong copy"; exit 1;; \
	esac
endef

rtl-proof-test: $(RTL14_DIR)/applied.txt
	$(call proof_wrong_copy,$(RTL_PROOF_DIR)/wrong_core_rtl,$(RTL_WRONG_CORE_FILE),$(RTL_WRONG_CORE_LINE),$(RTL_WRONG_CORE_EDIT))
	$(call proof_core,$(RTL_PROOF_DIR)/wrong_core,$(RTL_PROOF_DIR)/wrong_core_rtl,$(RTL_PROOF_TEST_BUDGET))
	$(call proof_caught,$(RTL_PROOF_DIR)/wrong_core)
	$(call proof_wrong_copy,$(RTL_PROOF_DIR)/wrong_top_rtl,$(RTL_WRONG_TOP_FILE),$(RTL_WRONG_TOP_LINE),$(RTL_WRONG_TOP_EDIT))
	$(call proof_top,$(RTL_PROOF_DIR)/wrong_top,$(RTL_PROOF_DIR)/wrong_top_rtl,$(RTL_PROOF_TEST_BUDGET))
	$(call proof_caught,$(RTL_PROOF_DIR)/wrong_top)
	@echo "rtl-proof-test: both proofs fail on a wrong copy"
