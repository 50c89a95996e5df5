lassign $argv netlist rtl_dir core_lib stages_dir

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_name RM_IHPSG13_1P_512x32_c2_bm_bist

set_thread_count $::env(TOP_THREADS)

# LIBRARIES
# Flops are mapped plain, as in the core. The decoder cores are black boxes
# timed by the slow Liberty of the placed partition.
set dont_use {
  sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2
  sg13g2_sdf* sg13g2_dll* sg13g2_dlh* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
}
read_liberty -dont_use $dont_use $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/${sram_name}_slow_1p08V_125C.lib
read_liberty $core_lib
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/$sram_name.lef

# RULES
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Reset-less flops still have a reset pin here, so one tie cell serves many of them.
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -shared -group 16

# DESIGN
# Modules are found by name in the RTL folder; the cores stay boxes.
read_rtl -top seashore_ldpc -blackbox ldpc_core -library_dir $rtl_dir $rtl_dir/seashore_pkg.sv $rtl_dir/seashore_ldpc.sv
link_design seashore_ldpc
read_sdc -read_dir /opt/signoff $::env(TOP_SDC)

# BUILD
synthesize -effort high -stages $stages_dir
report_results
report_cell_usage
report_checks -path_count 5 -format end
report_checks -path_count 1
write_netlist $netlist
