include = "signoff/seashore_ldpc.limits.toml"
design = "designs/seashore_ldpc.json"
patience = 4

[files]
synth = "build/seashore_ldpc/results/base/1_2_yosys.v"
def = "build/seashore_ldpc/results/base/6_final.def"
gds = "build/seashore_ldpc/results/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/seashore_ldpc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/seashore_ldpc_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/seashore_ldpc_bist.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"

[[macro]]
name = "ldpc_core"
lef = "build/ldpc_core/views/ldpc_core.lef"
gds = "build/ldpc_core/results/base/6_final.gds"
lib = { slow = "build/ldpc_core/views/ldpc_core_slow.lib", typical = "build/ldpc_core/views/ldpc_core_typ.lib", fast = "build/ldpc_core/views/ldpc_core_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"

[power]
mode = "func"
workload = "test=workload"
