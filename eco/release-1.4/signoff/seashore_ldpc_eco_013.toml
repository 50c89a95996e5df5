include = "signoff/seashore_ldpc.limits.toml"
design = "designs/seashore_ldpc_eco.json"
patience = 8

# Release 1.4: the min-sum offset as a functional ECO on the routed 1.3
# layout, on the flow platform's standard-cell Liberty, revision 0.1.3,
# with the same layout and LEF as the configuration of record. Run for
# timing (doc/plan.rst, section Release 1.4).
[vars]
eco = "build/seashore_ldpc_eco"
cell_lib = "$FLOW_HOME/platforms/ihp-sg13g2/lib"
cell_lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef"
core_views = "build/ldpc_core_eco/views_0.1.3"
core_report = "build/signoff/ldpc_core_eco_013/report.json"

[files]
synth = "$eco/synth/seashore_ldpc.v"
def = "$eco/seashore_ldpc_final.def"
gds = "$eco/seashore_ldpc_final.gds"

[platform]
lef = ["$cell_lef/sg13g2_tech.lef", "$cell_lef/sg13g2_stdcell.lef"]

# The ECO keeps every start cell in place and adds cells only in sites that
# fill held; logic is the ECO's to change. Fill is left out of placement.
[frozen]
start = "build/seashore_ldpc/seashore_ldpc_final.def"
keep = ["clock_tree", "placement", "pins", "pin_order", "outline"]
# except: written by scripts/eco_except.py from the ECO's cell lists
except = [
  "clkbuf_eco_1",
  "clkbuf_eco_2",
  "u_controller.g_record\\[0\\].offset\\[0\\]$_DFF_PP0_",
  "u_controller.g_record\\[0\\].offset\\[1\\]$_DFF_PP0_",
  "u_controller.g_record\\[1\\].offset\\[0\\]$_DFF_PP0_",
  "u_controller.g_record\\[1\\].offset\\[1\\]$_DFF_PP0_",
  "u_controller.g_record\\[2\\].offset\\[0\\]$_DFF_PP0_",
  "u_controller.g_record\\[2\\].offset\\[1\\]$_DFF_PP0_",
  "u_controller.g_record\\[3\\].offset\\[0\\]$_DFF_PP0_",
  "u_controller.g_record\\[3\\].offset\\[1\\]$_DFF_PP0_",
  "u_controller.offset_register\\[0\\]$_DFFE_PP0P_",
  "u_controller.offset_register\\[1\\]$_DFFE_PP0P_",
  "u_staging.g_record\\[0\\].offset\\[0\\]$_DFF_PP0_",
  "u_staging.g_record\\[0\\].offset\\[1\\]$_DFF_PP0_",
  "u_staging.g_record\\[1\\].offset\\[0\\]$_DFF_PP0_",
  "u_staging.g_record\\[1\\].offset\\[1\\]$_DFF_PP0_",
  "_11811_",
  "_11871_",
  "_11895_",
  "_11896_",
  "_11897_",
  "_11916_",
  "_11917_",
  "_11921_",
  "_11922_",
  "_11923_",
  "_11927_",
  "_11928_",
  "_11932_",
  "_11933_",
  "_11934_",
  "_13158_",
  "_15448_",
  "_15456_",
  "_15457_",
  "_15458_",
  "_15459_",
  "_15466_",
  "_15467_",
  "_15468_",
  "_15469_",
  "_15470_",
  "_15471_",
  "_15506_",
  "_15507_",
  "_15508_",
  "_15510_",
  "_15511_",
  "_15513_",
  "_15514_",
  "_15515_",
  "_15516_",
  "_15518_",
  "_15519_",
  "_15521_",
  "_15522_",
  "_15523_",
  "_15525_",
  "_15526_",
  "_15528_",
  "_15529_",
  "_15530_",
  "_15531_",
  "_15533_",
  "_15534_",
  "_15536_",
  "_15537_",
  "_15539_",
  "_15540_",
  "_15851_",
  "_15853_",
  "_15854_",
  "_15855_",
  "_15856_",
  "_15857_",
  "_15858_",
  "_15859_",
  "_15860_",
  "_15861_",
  "_15862_",
  "_15863_",
  "_15864_",
  "_15865_",
  "_15866_",
  "_15879_",
  "_15880_",
  "_15881_",
  "_15882_",
  "_15884_",
  "_15885_",
  "_15886_",
  "_15887_",
  "_15888_",
  "_15889_",
  "_15890_",
  "_15891_",
  "_15892_",
  "_15893_",
  "_15894_",
  "_15895_",
  "_15896_",
  "_15897_",
  "_15898_",
  "_15899_",
  "_15900_",
  "_15925_",
  "_15926_",
  "_16429_",
  "_16430_",
  "_16431_",
  "_16432_",
  "_16433_",
  "_16434_",
  "_16435_",
  "_16436_",
  "_16563_",
  "_16564_",
  "_16565_",
  "_16566_",
  "_16567_",
  "_16568_",
  "_16569_",
  "_16570_",
  "_16688_",
  "_16689_",
  "_16690_",
  "_16691_",
  "_16692_",
  "_16693_",
  "_16694_",
  "_16695_",
  "_17947_",
  "_17948_",
  "_17949_",
  "_17950_",
  "_18793_",
  "_18794_",
  "_18795_",
  "_18796_",
  "_18797_",
  "_18798_",
  "_19087_",
  "_19139_",
  "_19140_",
  "_19141_",
  "_19142_",
  "_19143_",
  "_19144_",
  "_19145_",
  "hold6920",
  "hold6986",
  "max_cap5386",
  "rebuffer2919",
  "rebuffer3171",
  "rebuffer3270",
  "rebuffer3387",
  "rebuffer3388",
  "rebuffer364",
  "rebuffer4927",
  "rebuffer4933",
  "rebuffer5130",
  "rebuffer5136",
  "rebuffer5222",
  "rebuffer5988",
  "rebuffer5996",
  "rebuffer6040",
]
# except: end
reason = "the ECO adds the offset flops and leaf buffers to the clock tree and removes the gates of the replaced cones"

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
# clock, 98.3 Mb/s scaled by 100/88 (doc/plan.rst, section Release 1.3),
# measured by the workload run at the reset offset.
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
gds = "build/ldpc_core_eco/ldpc_core_final.gds"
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

# The offset run of release 1.4: register 0x44 and frames decoded at every
# offset, from the patched copy (doc/plan.rst, section Release 1.4). It
# counts for bench, coverage and mutants, though not at a release.
[[extra_bench]]
top = "offset_tb"
files = [
  "build/eco_src/tb/offset_tb.sv"
]
plusargs = ["+test=registers", "+test=decode", "+test=reveal", "+test=resets"]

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
