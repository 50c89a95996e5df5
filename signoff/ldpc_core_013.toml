include = "signoff/ldpc_core.limits.toml"
design = "designs/ldpc_core.json"
patience = 2

# The layout of record timed on the flow platform's standard-cell Liberty,
# revision 0.1.3, with the same LEF as the configuration of record. Run for
# timing only.
[vars]
cell_lib = "$FLOW_HOME/platforms/ihp-sg13g2/lib"
cell_lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef"

[files]
synth = "build/ldpc_core/synth/ldpc_core.v"
def = "build/ldpc_core/ldpc_core_final.def"
gds = "build/ldpc_core/ldpc_core_final.gds"

[platform]
lef = ["$cell_lef/sg13g2_tech.lef", "$cell_lef/sg13g2_stdcell.lef"]

[[corner]]
name = "slow_1p08V_125C"
lib = "$cell_lib/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
lib = "$cell_lib/sg13g2_stdcell_typ_1p20V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
lib = "$cell_lib/sg13g2_stdcell_fast_1p32V_m40C.lib"

# The speed grade: core_clk at 100 MHz
[[goal]]
figure = "period_core_clk_ns"
max = 10.0

[[mode]]
name = "func"
sdc = ["constraints/ldpc_core_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ldpc_core_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/ldpc_core_bist.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"

[[timing.port]]
name = ["*"]
modes = ["func", "bist"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = ["core_clk"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"

[power]
mode = "func"
workload = "test=workload"
# Peak power: the window in which all four cores decode back to back, from
# the fourth frame released into a core to the release of the last one, as
# the workload run prints it (doc/plan.rst, section Power).
from_ns = "peak_from_ns"
to_ns = "peak_to_ns"
