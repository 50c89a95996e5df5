export DESIGN_NAME = ldpc_core
export DESIGN_NICKNAME = ldpc_core
export PLATFORM = ihp-sg13g2
export DESIGN_HOME = $(abspath $(dir $(DESIGN_CONFIG))..)
export SDC_FILE = $(DESIGN_HOME)/../constraints/ldpc_core_func.sdc

# MACROS
export ADDITIONAL_LEFS = \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_2048x64_c2_bm_bist.lef \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
export ADDITIONAL_GDS = \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_1024x64_c2_bm_bist.gds \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_2048x64_c2_bm_bist.gds \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_512x32_c2_bm_bist.gds
export ADDITIONAL_SLOW_LIBS = \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_2048x64_c2_bm_bist_slow_1p08V_125C.lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_fast_1p32V_m55C.lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_2048x64_c2_bm_bist_fast_1p32V_m55C.lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C.lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_2048x64_c2_bm_bist_typ_1p20V_25C.lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib
export LOAD_ADDITIONAL_FILES = 0

# TECHNOLOGY AND CELL LEF
# The kit's, from release 1.3 on: floorplan and grid came out the same as
# with the platform's copies but for the names of the TopVia rules
# (doc/plan.rst, section Library revisions).
KIT_CELL_LEF = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef
export TECH_LEF = $(KIT_CELL_LEF)/sg13g2_tech.lef
export SC_LEF = $(KIT_CELL_LEF)/sg13g2_stdcell.lef

# STANDARD CELLS
# The kit's standard-cell Liberty, revision 0.1.4, in every step from
# release 1.3 on (doc/plan.rst, section Release 1.3); the platform's copy is
# revision 0.1.3.
KIT_CELL_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
export SLOW_LIB_FILES = $(KIT_CELL_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(KIT_CELL_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)
export TYP_LIB_FILES = $(KIT_CELL_LIB)/sg13g2_stdcell_typ_1p20V_25C.lib $(ADDITIONAL_TYP_LIBS)
export CORNERS = slow fast

# FLOORPLAN
# The die is fixed (floorplan.tcl); the netlist's starting utilization in it
# is planned at 52% and may be at most 52.5%.
export CORE_UTILIZATION = 52
export CORE_UTILIZATION_MAX = 52.5
export CORE_MARGIN = 10
export PRE_FLOORPLAN_TCL = $(DESIGN_HOME)/ldpc_core/floorplan.tcl
export MAKE_TRACKS = $(DESIGN_HOME)/ldpc_core/tracks.tcl
export FASTROUTE_TCL = $(DESIGN_HOME)/ldpc_core/fastroute.tcl
export SKIP_REPAIR_TIE_FANOUT = 1
export POST_FLOORPLAN_TCL = $(DESIGN_HOME)/ldpc_core/scan_swap.tcl
export POST_MACRO_PLACE_TCL = $(DESIGN_HOME)/ldpc_core/pins.tcl
export MACRO_PLACEMENT_TCL = $(DESIGN_HOME)/ldpc_core/macros.tcl
export MACRO_PLACE_HALO = 15 15
export TAPCELL_TCL = $(DESIGN_HOME)/ldpc_core/rows.tcl
export PDN_TCL = $(DESIGN_HOME)/ldpc_core/pdn.tcl

# PLACEMENT
export PLACE_DENSITY = 0.60
# Spare clusters go in after global placement and source the scan stitch,
# which takes their flops into the chains.
export POST_GLOBAL_PLACE_TCL = $(DESIGN_HOME)/ldpc_core/spares.tcl

# CLOCK TREE
# The root needs no distance between buffers: at the tree builder's least
# (151 um) the tree was 27 to 32 cells deep, without it 7 to 8.
export CTS_CLUSTER_SIZE = 8
# The tree builder spends skew on timing up to its bound. At 0.25 ns the
# registers' arrivals spread over 0.150 ns in sign-off's figure, and 1.3
# held 0.110 ns.
export CTS_ARGS = -sink_clustering_size $(CTS_CLUSTER_SIZE) -max_skew 0.08
export SKIP_CTS_REPAIR_TIMING = 1
export REPAIR_SDC_FILE = $(SDC_FILE)
export POST_CTS_TCL = $(DESIGN_HOME)/ldpc_core/cts_repair.tcl
export HOLD_SLACK_MARGIN = 0.1

# ROUTING
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# FILL
# Plain fill only, because the kit's decap cells break Metal1 spacing (M1.b).
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
