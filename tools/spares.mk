# SPARE CELLS
# Each level's final layout, with at least 1% of the cells that synthesis
# gave it as spare gates. Either DEF can be named on the command line.
SPARES_CORE_DEF ?= $(CORE_FINAL_DEF)
SPARES_TOP_DEF ?= $(TOP_FINAL_DEF)
SPARES_CORE_LOG ?= $(CORE_DIR)/synth/synth.log
SPARES_TOP_LOG ?= $(TOP_DIR)/synth/synth.log

.PHONY: own-spares
own-spares:
	@failed=0; \
	python3 scripts/check_spares.py --level ldpc_core --def $(SPARES_CORE_DEF) --synth-log $(SPARES_CORE_LOG) \
	  $(foreach lef,$(CORE_LEFS),--lef $(lef)) || failed=1; \
	python3 scripts/check_spares.py --level seashore_ldpc --def $(SPARES_TOP_DEF) --synth-log $(SPARES_TOP_LOG) \
	  $(foreach lef,$(CORE_LEFS) $(TOP_CORE_DIR)/ldpc_core.lef,--lef $(lef)) || failed=1; \
	test $$failed -eq 0
