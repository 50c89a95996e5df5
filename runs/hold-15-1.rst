hold-15-1: classes of the hold padding in the 1.4 layouts
=========================================================

Release 1.4 carries 2,278 hold padding cells in the core (17,774 um2) and
2,310 at the top (22,914 um2). Before release 1.5 changes anything we
classified every one of them by the endpoint that it serves, timed those
endpoints with the padding and with the padding bypassed, and traced each
large class to its cause. No layout was changed.

The run was ``make hold-classes`` (tools/hold_classes.mk, four threads, 1 min
14 s for both levels, 2.9 GB at most). It reads:

- build/ldpc_core_eco/results/base/6_final.odb (sha256 e47eec71...4e08) and
  build/seashore_ldpc_eco/results/base/6_final.odb (sha256 c97e4772...c662),
  the 1.4 ECO layouts, on the kit's Liberty 0.1.4; the top with the core's
  views in build/ldpc_core_eco/views_0.1.4;
- the 1.3 stage databases 4_cts.odb, 5_1_grt.odb and 5_route.odb of
  build/ldpc_core and build/seashore_ldpc, only for the names of the padding
  cells that each repair had put in by then.

Reports are build/hold_classes/LEVEL/hold_classes.rpt, with one line per
cell in hold_classes_padding.tsv beside them. Given one corner, ``make
hold-classes-core CORNERS=slow HOLD_DIR=build/hold_classes_bad``, the script
stops before timing anything::

   HOLD CLASSES FAIL ldpc_core: no fast corner in CORNERS (slow)
   make: *** [tools/hold_classes.mk:45: hold-classes-core] Error 1

Method
------

scripts/hold_classes.tcl loads func and shift as the routed repair does
(the level's modes.tcl) and bist from its constraints, each at slow and
fast. Padding is every instance named ``hold<N>`` in the final layout. From
each cell we follow its output through further padding, and through logic
cones of up to 12 levels, to the register, macro and partition pins and the
output ports that it reaches; a cell that reaches none stops the run. A cell
that serves several endpoints (3 in the core, 89 at the top) is counted in
the class of the worst one.

The padded layout is timed on the routed repair's own extraction and on the
placement estimate. The padding is then removed from the session's copy with
remove_buffers on exactly those names, the nets joined, and the layout timed
on the estimate again. The estimate's offset on each endpoint and scene
(padded estimate less padded extraction) ranges from -38 ps (core SRAM
A_BM: +0.087 against +0.125 ns) to +75 ps (top output ports: +0.371
against +0.296 ns), so each class also shows the bypassed slack less that
offset ("corrected"), which stands for what the repair's extraction would
read without padding.

Classes
-------

Slack is the worst over the three modes and both corners, in ns. "Needless"
counts the cells whose endpoint meets the routed repair's 0.1 ns margin with
all padding gone (corrected). In the bounding column, func, shift and bist
tie within 1 ps wherever they time the same path on the same tree.

.. list-table:: ldpc_core, 2,278 cells, 17,774 um2
   :header-rows: 1

   * - class
     - cells
     - um2
     - bypassed, worst / median
     - corrected, worst
     - bounding mode, corner
     - needless
     - put in by the repair of
   * - scan hops (Q to SCD) between two gated branches
     - 1,417
     - 10,284
     - +0.087 / +0.118
     - +0.074
     - all three, fast
     - 1,207
     - routed 1,264, tree 146
   * - scan hops, other relations
     - 60
     - 436
     - +0.086 / +0.129
     - +0.070
     - all three, fast
     - 51
     - routed 46
   * - SRAM A_BIST_DIN
     - 315
     - 2,898
     - -0.074 / +0.017
     - -0.061
     - all three, fast (228), slow (87)
     - 82
     - tree 147, global route 107
   * - SRAM A_BM
     - 300
     - 2,791
     - -0.049 / +0.021
     - -0.044
     - all three, fast (231), slow (69)
     - 95
     - tree 129, global route 115
   * - SRAM A_DIN
     - 109
     - 800
     - +0.035 / +0.094
     - +0.055
     - all three, fast
     - 72
     - spread
   * - SRAM A_BIST_ADDR, A_ADDR
     - 26
     - 189
     - +0.027 / +0.079
     - +0.054
     - all three, fast
     - 15
     - spread
   * - input ports to registers
     - 49
     - 356
     - +0.087 / +0.124
     - +0.082
     - all three, fast
     - 37
     - routed 49
   * - scan_in ports to the chains' first flops
     - 2
     - 22
     - +0.054 / +0.054
     - +0.029
     - all three, fast
     - 1
     -

.. list-table:: seashore_ldpc, 2,310 cells, 22,914 um2
   :header-rows: 1

   * - class
     - cells
     - um2
     - bypassed, worst / median
     - corrected, worst
     - bounding mode, corner
     - needless
     - put in by the repair of
   * - scan hops between two gated branches
     - 838
     - 6,982
     - -0.027 / +0.129
     - -0.077
     - all three, fast
     - 688
     - routed 692
   * - scan hops, other relations
     - 249
     - 2,696
     - -0.035 / +0.131
     - -0.093
     - all three, fast
     - 136
     - spread
   * - D between trees in shift
     - 270
     - 3,227
     - -0.017 / +0.172
     - -0.117
     - shift, fast
     - 60
     - tree 90, global route 137, routed 43
   * - D within one tree
     - 378
     - 3,405
     - -0.017 / +0.146
     - -0.014
     - all three, fast
     - 237
     - routed 254
   * - output ports in shift
     - 164
     - 1,934
     - -0.039 / +0.075
     - -0.160
     - shift, fast
     - 48
     - tree 37, global route 127
   * - SRAM A_BM, A_BIST_DIN, A_DIN, A_BIST_ADDR
     - 316
     - 3,219
     - +0.021 / +0.097
     - +0.017
     - all three, fast
     - 130
     - tree 304
   * - input ports to registers
     - 85
     - 1,359
     - -0.091 / +0.119
     - -0.143
     - func, fast
     - 1
     - tree 66, global route 19
   * - lockup latches, scan enable
     - 10
     - 94
     - +0.079 / +0.116
     - +0.113
     - shift, fast
     - 10
     -

No padding serves a partition pin, and none serves a path launched in a
core except four lockup latches behind the cores' scan outputs.

Causes
------

The routed repair pads endpoints that already meet its margin. It found 79
endpoints under 0.1 ns in the core and 167 at the top and inserted 1,534 and
1,118 buffers (1.3 route logs, ``[INFO RSZ-0046] Found 79 endpoints with hold
violations`` and ``[INFO RSZ-0032] Inserted 1534 hold buffers.``). Of the
cells that it put in, 1,322 in the core and 918 at the top serve endpoints
that meet 0.10 ns without any padding, 395 and 671 meet 0.12 ns, and 2 and
109 meet 0.15 ns. The padding is therefore a reserve kept in hand between
0.10 and about 0.15 ns, not a repair of misses.

Scan hops take that reserve where the chain crosses between clock gates.
The chains are stitched by placement before the tree exists, so 67.7% of the
core's hops and 58.6% of the top's cross leaves. Hops within one leaf need
nothing (median +0.197 ns bypassed, none padded); hops between two gated
branches sit in the reserve's band (median +0.128 ns) with the capture clock
0.062 ns later than the launch on the padded ones.

.. list-table:: Scan hops, bypassed, on the estimate
   :header-rows: 1

   * - relation of the two clocks
     - core hops (share)
     - median slack
     - padded hops, cells
     - top hops (share)
     - median slack
     - padded hops, cells
   * - one leaf
     - 2,124 (32.3%)
     - +0.197
     - 0, 0
     - 1,772 (41.4%)
     - +0.198
     - 0, 0
   * - leaves of one branch
     - 1,790 (27.2%)
     - +0.187
     - 21, 20
     - 942 (22.0%)
     - +0.192
     - 50, 78
   * - ungated to gated
     - 115 (1.7%)
     - +0.181
     - 7, 7
     - 109 (2.5%)
     - +0.153
     - 57, 86
   * - gated to ungated
     - 116 (1.8%)
     - +0.155
     - 32, 33
     - 111 (2.6%)
     - +0.153
     - 66, 85
   * - two gated branches
     - 2,433 (37.0%)
     - +0.128
     - 1,294, 1,417
     - 1,343 (31.4%)
     - +0.140
     - 710, 838

Padded hops average 15 to 25 um, no longer than the others of the same
relation, so wire length is not the cause. The core's scan flops hang on
905 leaves below 34 gates, the top's on 656 leaves below 51. The three top
hops between trees pass lockup latches and need no padding.

SRAM inputs are padded because the leads of u_ctrl, u_post_hi and the
staging SRAMs fall short of the plan (the plan, section SRAM clock leads),
and because the fast corner asks for more lead than the plan estimated for
inputs free of padding (about 0.92 ns on the larger macros). On the
extraction:

.. list-table:: SRAM leads (ns) and hold with the padding bypassed
   :header-rows: 1

   * - instance (macro)
     - cells
     - lead planned
     - lead, slow / fast
     - hold time, slow / fast
     - worst corrected, slow / fast
     - lead for inputs free of padding
   * - u_ctrl (512x32)
     - 171
     - 0.80
     - 0.677 / 0.339
     - 0.824 / 0.323
     - -0.061 / +0.026
     - 0.84
   * - u_msg (2048x64)
     - 269
     - 0.95
     - 0.963 / 0.431
     - 0.950 / 0.370
     - +0.141 / +0.078
     - 1.01
   * - u_post_hi (1024x64)
     - 263
     - 0.90
     - 0.816 / 0.363
     - 0.954 / 0.372
     - -0.028 / +0.005
     - 1.03
   * - u_post_lo (1024x64)
     - 47
     - 0.90
     - 1.020 / 0.476
     - 0.968 / 0.376
     - +0.169 / +0.112
     - met
   * - u_stage0 (512x32, top)
     - 131
     - 0.80
     - 0.671 / 0.339
     - 0.810 / 0.317
     - +0.087 / +0.017
     - 0.84
   * - u_stage1 (512x32, top)
     - 185
     - 0.80
     - 0.667 / 0.336
     - 0.775 / 0.302
     - +0.162 / +0.046
     - 0.77

Hold gains what the lead gains at each corner, and the fast lead is 0.45 to
0.51 times the slow one, so the fast corner sets the lead needed on every
macro but u_ctrl. At the tree step the scheduler had reached 0.751 (u_ctrl)
and 0.766 ns (u_post_hi) on the estimate, because it takes the branch
nearest the target from either side. u_post_lo, which hangs on the port net,
is the one macro whose inputs need no padding.

At the top, the trees are out of step in shift. With tck on all three, the
core_clk tree's registers average 1.234 ns at fast, the link_clk tree's
1.150 ns and the raw tck branch's 1.112 ns. The FIFO words and pointers
cross from the link_clk tree into core_clk registers (172 cells, 150 of them
on u_input_fifo.rd_data), the TAP's control registers into the BIST
controller (43), and the output streams and scan outputs leave from the
early trees against the mean (164 cells, 157 of them on out_data and
scan_out). The
crossings have no hold check in func and are bounded in shift at fast only.
The west input capture registers (u_link_rx.capture_data) are clocked 0.203
ns after the link_clk mean, which costs 85 cells in func at fast. The cores'
registers average 0.073 to 0.188 ns later than the top's in func at slow
(0.018 to 0.077 ns at fast); that offset costs no padding, since no padded
register path starts or ends in a core.

Strings of two to four cells hold 848 of the core's cells, and strings of
two to six 1,246 of the top's. Fewer delay cells of one type would carry 126
core strings and 197 top strings, with 182 and 323 fewer cells and 708 and
1,600 um2 less, at the delays that the padding's own delay cells show
(sg13g2_dlygate4sd3_1 0.243 and 0.251 ns at fast).

Fixes and estimated savings
---------------------------

The figures come from hold_classes_padding.tsv: a cell is saved where its
endpoint's corrected slack, moved by the change, meets 0.1 ns. They overlap,
and the totals count each cell once.

.. list-table::
   :header-rows: 1

   * - fix
     - core cells, um2
     - top cells, um2
   * - chains ordered by clock leaf after the tree, the leaves of one gate
       together: what is left is about one padded hop per gate and the
       branch rate per leaf
     - about 1,450 of 1,477, 10,500
     - about 1,000 of 1,087, 8,950
   * - SRAM leads set to the lead for padding-free inputs, the branch
       chosen that reaches at least it: u_ctrl 0.85, u_msg 1.05 from the
       port net, u_post_hi as far as the tree reaches (about 0.97),
       staging SRAMs 0.85
     - 602, 4,978 (u_post_hi 162 of 263)
     - 316, 3,219
   * - link_clk tree and raw tck branch held back in shift to the core_clk
       tree's mean (delay cells on the clock muxes' tck inputs); the
       crossings from core_clk lose as much
     -
     - 279, 3,208
   * - west input capture registers clocked at the link_clk mean
     -
     - 53, 840
   * - routed repair keeping nothing in hand at endpoints that meet its
       0.1 ns margin (beyond the rows above: input ports, u_post_lo, D
       within one tree)
     - 84, 610
     - 237, 1,982
   * - total
     - about 2,136 (94%), 16,090 (91%)
     - about 1,885 (82%), 18,200 (79%)

The first two rows alone halve the padding at both levels in count and in
area. The repair row leaves the 0.1 ns margin as it is, but sign-off has
read hold 5 to 18 ps below the flow's extraction, so endpoints left between
0.10 and 0.12 ns could land under +0.10 ns at sign-off; without a reserve of
that size, the change needs its own review. Leads at the padding-free value
leave the SRAM inputs near 0.1 ns, where the present repair would pad them
again for its reserve. Delay cells in place of strings apply to whatever
padding remains. The repairs at the tree and at global route time on the
plain placement estimate; 238 of their core cells and 385 of their top cells
serve endpoints that meet 0.1 ns on the final layout.

Not checked
-----------

- No layout was rebuilt. Every saving is an estimate from the bypassed
  layout, with all padding removed at once, on the placement estimate
  corrected by its offset on the padded layout.
- Timing used the routed repair's extraction, not sign-off's, and the kit's
  0.1.4 Liberty only; neither 0.1.3 nor flat timing was run.
- The tree's reach for u_post_hi (0.97 ns) and u_msg (1.1 ns) is the plan's
  estimate.
- Only cells named ``hold<N>`` count as padding; the raw tck branch's delay
  cells and the scan_in delay cells are not padding by that rule.
