# Release 1.4: the frozen sources with every eco/*.patch applied, in
# build/eco_src, and the synthesis of that copy by the released scripts and
# settings. Only the synth folders of the two ECO run folders are written
# here; the rest of them belongs to the layout ECO.

ECO_SRC_DIR := build/eco_src
ECO_SRC_FOLDERS := rtl tb tests model
ECO_SRC_FILES = $(shell find $(ECO_SRC_FOLDERS) -type f ! -path '*/__pycache__/*' ! -name '*.pyc' | sort)
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_SRC_DONE := $(ECO_SRC_DIR)/applied.txt
ECO_SRC_RTL = $(sort $(wildcard $(ECO_SRC_DIR)/rtl/*.sv))

ECO_SYNTH_THREADS ?= 4
ECO_CORE_SYNTH := build/ldpc_core_eco/synth
ECO_TOP_SYNTH := build/seashore_ldpc_eco/synth

# The top is synthesized against the 1.3 core's slow view, since the core's
# ports do not change; another view can be named here.
ECO_TOP_CORE_LIB ?= build/ldpc_core/abstract/ldpc_core_slow.lib

.PHONY: eco-src core-eco-synth top-eco-synth eco-src-clean

eco-src: $(ECO_SRC_DONE)
core-eco-synth: $(ECO_CORE_SYNTH)/ldpc_core.v
top-eco-synth: $(ECO_TOP_SYNTH)/seashore_ldpc.v

# PATCHED COPY
# A patch that leaves a reject or needs fuzz stops the build.
$(ECO_SRC_DIR)/eco_src.key: FORCE
	$(call core_key,$(ECO_SRC_FILES) $(ECO_PATCHES),$(ECO_PATCHES))

$(ECO_SRC_DONE): $(ECO_SRC_DIR)/eco_src.key
	rm -rf $(addprefix $(ECO_SRC_DIR)/,$(ECO_SRC_FOLDERS)) $@
	tar -cf - --exclude=__pycache__ --exclude='*.pyc' $(ECO_SRC_FOLDERS) | tar -xf - -C $(ECO_SRC_DIR)
	: > $@.tmp
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SRC_DIR) -p1 --no-backup-if-mismatch --forward --fuzz=0 --reject-file=- \
	    -i $(CURDIR)/$$patch > $(ECO_SRC_DIR)/patch.log 2>&1 \
	    || { cat $(ECO_SRC_DIR)/patch.log; echo "$$patch does not apply"; exit 1; }; \
	  { echo "$$patch"; sed 's/^/  /' $(ECO_SRC_DIR)/patch.log; } >> $@.tmp; \
	done
	mv $@.tmp $@
	cat $@

# CORE SYNTHESIS
# The keys of both levels hash the patched RTL, which make reads once the
# copy is made.
$(ECO_CORE_SYNTH)/synth.key: $(ECO_SRC_DONE) FORCE
	$(call core_key,$(ECO_SRC_RTL) tools/core_synth.tcl $(CORE_SDC) $(CORE_CLK_PERIOD_TCL),$(ECO_SYNTH_THREADS))

$(ECO_CORE_SYNTH)/ldpc_core.v: $(ECO_CORE_SYNTH)/synth.key
	rm -rf $(@D)/stages
	env CORE_THREADS=$(ECO_SYNTH_THREADS) CORE_SDC=$(CORE_SDC) SDC_TEST_PINS=free \
	  $(GATESYN) tools/core_synth.tcl $@.tmp $(ECO_SRC_DIR)/rtl $(@D)/stages > $(@D)/synth.log 2>&1 \
	  || { tail -40 $(@D)/synth.log; exit 1; }
	mv $@.tmp $@
	grep -E '^(cells|registers|area|worst slack|total negative slack) ' $(@D)/synth.log

# TOP SYNTHESIS
# The constraints are put together as top.mk does, in the synth folder.
$(ECO_TOP_SYNTH)/synth.key: $(ECO_SRC_DONE) FORCE
	$(call core_key,$(ECO_SRC_RTL) tools/top_synth.tcl $(TOP_SDC) $(TOP_FLOW_VIEW) $(CORE_CLK_PERIOD_TCL) \
	  $(ECO_TOP_CORE_LIB),$(ECO_SYNTH_THREADS) $(ECO_TOP_CORE_LIB))

$(ECO_TOP_SYNTH)/seashore_ldpc.v: $(ECO_TOP_SYNTH)/synth.key
	rm -rf $(@D)/stages
	cat $(TOP_SDC) $(TOP_FLOW_VIEW) > $(@D)/seashore_ldpc_flow.sdc
	$(call sdc_period,$(@D))
	env TOP_THREADS=$(ECO_SYNTH_THREADS) TOP_SDC=$(@D)/seashore_ldpc_flow.sdc SDC_TEST_PINS=free \
	  $(GATESYN) tools/top_synth.tcl $@.tmp $(ECO_SRC_DIR)/rtl $(ECO_TOP_CORE_LIB) $(@D)/stages > $(@D)/synth.log 2>&1 \
	  || { tail -40 $(@D)/synth.log; exit 1; }
	mv $@.tmp $@
	grep -E '^(cells|registers|area|worst slack|total negative slack) ' $(@D)/synth.log

eco-src-clean:
	rm -rf $(ECO_SRC_DIR)

# UNIT TESTBENCHES
# The unit targets of tools/unit.mk, run in the patched copy.
ECO_UNITS ?= unit-decoder unit-core

.PHONY: eco-unit
eco-unit: $(ECO_SRC_DONE)
	$(MAKE) --no-print-directory -C $(ECO_SRC_DIR) -f $(CURDIR)/tools/unit.mk $(ECO_UNITS) UNIT_BUILD=unit
