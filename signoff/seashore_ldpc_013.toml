include = "signoff/seashore_ldpc.limits.toml"
design = "designs/seashore_ldpc.json"
patience = 8

# The layout of record timed on the flow platform's standard-cell Liberty,
# revision 0.1.3, with the same LEF as the configuration of record and the
# core's views and sign-off run of that revision. Run for timing only.
[vars]
cell_lib = "$FLOW_HOME/platforms/ihp-sg13g2/lib"
cell_lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef"
core_views = "build/ldpc_core/views_0.1.3"
core_report = "build/signoff/ldpc_core_013/report.json"

[files]
synth = "build/seashore_ldpc/synth/seashore_ldpc.v"
def = "build/seashore_ldpc/seashore_ldpc_final.def"
gds = "build/seashore_ldpc/seashore_ldpc_final.gds"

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

[[mode]]
name = "func"
sdc = ["constraints/seashore_ldpc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/seashore_ldpc_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/seashore_ldpc_bist.sdc"]

# The outline of release 1.1, derived from a keep-out twice as tall as wide
# (doc/plan.rst, section Outline of release 1.1).
[[goal]]
figure = "die_area_um2"
max = 19500000

# The speed grade: core_clk at 100 MHz, and the bench's throughput at that
# clock, 98.3 Mb/s scaled by 100/88 (doc/plan.rst, section Release 1.3).
[[goal]]
figure = "period_core_clk_ns"
max = 10.0

[[goal]]
figure = "throughput_100mhz_16_lanes_mbps"
value = "bench_throughput_mbps * 16 / bench_lanes"
min = 111.7

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"

[[macro]]
name = "ldpc_core"
lef = "$core_views/ldpc_core.lef"
gds = "build/ldpc_core/ldpc_core_final.gds"
lib = { slow = "$core_views/ldpc_core_slow.lib", typical = "$core_views/ldpc_core_typ.lib", fast = "$core_views/ldpc_core_fast.lib" }
report = "$core_report"

[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_lockup_out_*"]
reason = "scan path only: each chain's last flop, or a core's scan_out, feeds the lockup latch on the TAP's tck branch before the tail flop; nothing reads the latch outside shift, and in shift every flop runs on tck"

[[crossing]]
scheme = "synchroniser"
from = ["u_input_fifo.wr_gray*", "u_input_fifo.rd_gray*", "u_output_fifo.wr_gray*", "u_output_fifo.rd_gray*"]
reason = "Gray-coded FIFO pointers, each bit through its own two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_input_fifo.wr_up", "u_input_fifo.rd_up", "u_output_fifo.wr_up", "u_output_fifo.rd_up"]
reason = "a FIFO side's ready flag, a level that changes only around that side's reset"

[[crossing]]
scheme = "qualified"
from = ["u_input_fifo.g_entry*", "u_output_fifo.g_entry*"]
reason = "FIFO words, read only once the synchronized write pointer shows them"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.control[0]"]
reason = "MBIST run request, a level that the engines must see low before a rising edge counts"

[[crossing]]
scheme = "qualified"
from = ["u_tap.control*"]
reason = "MBIST range and inject bits, taken at core_clk only as the synchronized run request rises"

[[crossing]]
scheme = "synchroniser"
from = ["u_bist_control.busy", "u_bist_control.finished", "u_bist_control.failed", "u_bist_control.refused", "u_bist_control.core_failed*", "u_bist_control.stage_failed"]
reason = "MBIST status levels, each through its own synchronizer into tck"

[[crossing]]
scheme = "other"
from = ["trst_n"]
to = ["u_tap.*"]
modes = ["func"]
reason = "the TAP's own reset, released straight from trst_n as IEEE 1149.1 asks: TMS is held at 1 while trst_n rises, so every TAP register loads its reset value whatever the release timing against tck"

[[crossing]]
scheme = "other"
from = ["trst_n"]
to = ["u_tap.*"]
modes = ["bist"]
reason = "as in functional mode: the TAP is released straight from trst_n with TMS held at 1"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "link_rst_n", "trst_n"]
modes = ["func"]
reason = "reset ports, asserted asynchronously and released through a synchronizer in each domain that they clear"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "link_rst_n", "trst_n"]
modes = ["bist"]
reason = "memory BIST runs with test_mode low, so the reset synchronizers work as in functional use"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches of the scan chains, between the TAP's tck branch and the muxed clock trees"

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
# The five supply taps of each net, where flow/seashore_ldpc/taps.tcl puts them
# (north 1/4 and 3/4, south 1/8 and 3/8, west 1/2).
sources.VDD = [["TopMetal2", 1125.04, 4363.42], ["TopMetal2", 3290.48, 4363.42], ["TopMetal2", 583.68, 44.06], ["TopMetal2", 1666.40, 44.06], ["TopMetal2", 42.32, 2203.74]]
sources.VSS = [["TopMetal2", 1125.04, 4328.42], ["TopMetal2", 3290.48, 4328.42], ["TopMetal2", 583.68, 79.06], ["TopMetal2", 1666.40, 79.06], ["TopMetal2", 77.32, 2203.74]]
