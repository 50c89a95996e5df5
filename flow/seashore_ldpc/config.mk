# DESIGN
export DESIGN_NAME     = seashore_ldpc
export DESIGN_NICKNAME = seashore_ldpc
export PLATFORM        = ihp-sg13g2

export SDC_FILE = $(dir $(DESIGN_CONFIG))../../constraints/seashore_ldpc_func.sdc

# MACRO VIEWS
export ADDITIONAL_LEFS = $(dir $(DESIGN_CONFIG))../../build/ldpc_core/abstract/ldpc_core.lef \
                         $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
export ADDITIONAL_SLOW_LIBS = $(dir $(DESIGN_CONFIG))../../build/ldpc_core/abstract/ldpc_core_slow.lib \
                              $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(dir $(DESIGN_CONFIG))../../build/ldpc_core/abstract/ldpc_core_fast.lib \
                              $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_fast_1p32V_m55C.lib
export ADDITIONAL_GDS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_512x32_c2_bm_bist.gds

# TECHNOLOGY AND CELL LEF
# The kit's, from release 1.3 on: floorplan and grid came out the same as
# with the platform's copies but for the names of the TopVia rules
# (doc/plan.rst, section Library revisions).
KIT_CELL_LEF = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef
export TECH_LEF = $(KIT_CELL_LEF)/sg13g2_tech.lef
export SC_LEF = $(KIT_CELL_LEF)/sg13g2_stdcell.lef

# STANDARD CELLS
# The kit's standard-cell Liberty, revision 0.1.4, in every step from
# release 1.3 on (doc/plan.rst, section Release 1.3).
KIT_CELL_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
export SLOW_LIB_FILES = $(KIT_CELL_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(KIT_CELL_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)
export TYP_LIB_FILES = $(KIT_CELL_LIB)/sg13g2_stdcell_typ_1p20V_25C.lib $(ADDITIONAL_TYP_LIBS)

# CORNERS
export CORNERS        = slow fast
export LIB_FILES      = $(SLOW_LIB_FILES)

# FLOORPLAN
export PRE_FLOORPLAN_TCL   = $(dir $(DESIGN_CONFIG))floorplan.tcl
export MAKE_TRACKS         = $(dir $(DESIGN_CONFIG))tracks.tcl
export POST_MACRO_PLACE_TCL = $(dir $(DESIGN_CONFIG))keepout.tcl
export MACRO_PLACEMENT_TCL = $(dir $(DESIGN_CONFIG))macros.tcl
export MACRO_PLACE_HALO    = 10 10
export TAPCELL_TCL         = $(dir $(DESIGN_CONFIG))rows.tcl
export PDN_TCL             = $(dir $(DESIGN_CONFIG))pdn.tcl
export POST_PDN_TCL        = $(dir $(DESIGN_CONFIG))taps.tcl
export POST_FLOORPLAN_TCL  = $(dir $(DESIGN_CONFIG))scan_swap.tcl

# PLACEMENT
export PLACE_DENSITY           = 0.55
export GPL_TIMING_DRIVEN       = 1
export GPL_ROUTABILITY_DRIVEN  = 1
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(dir $(DESIGN_CONFIG))regions.tcl
export PRE_IO_PLACEMENT_TCL    = $(dir $(DESIGN_CONFIG))pins.tcl
# Spare clusters go in after global placement and source the scan stitch,
# which takes their flops into the chains.
export POST_GLOBAL_PLACE_TCL   = $(dir $(DESIGN_CONFIG))spares.tcl
# Extracted wires loaded a staging SRAM output and a capture register 6% and
# 7% over their limits with 10% kept in hand, so repair keeps 25%.
export CAP_MARGIN              = 25

# CLOCK TREE
# No CTS_BUF_DISTANCE: at 160 um the tree builder chained buffers to 53
# levels and 4.0 ns of latency; without a limit it built 19 levels and
# 2.6 ns, and limits of 800 um and more changed nothing.
export CTS_CLUSTER_SIZE       = 8
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(dir $(DESIGN_CONFIG))cts_prepare.tcl
export POST_CTS_TCL           = $(dir $(DESIGN_CONFIG))cts_repair.tcl
export HOLD_SLACK_MARGIN      = 0.1

# ROUTING
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export FASTROUTE_TCL     = $(dir $(DESIGN_CONFIG))fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL = $(dir $(DESIGN_CONFIG))grt_prepare.tcl
# Wide fill cells where they fit: DRC reads the die flat, and with one- and
# two-site fill alone the top held 1.03 million fill cells.
export FILL_CELLS        = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
export SKIP_REPORT_METRICS = 1
