eco-14-1: the release 1.4 offset ECO on the routed 1.3 databases
=================================================================

The ECO of release 1.4 (doc/plan.rst, Release 1.4) ran at both levels on
copies of the routed 1.3 databases, core first, with ``make core-eco
core-eco-check core-eco-views top-eco top-eco-check``. The core's layout
below is that of commit 2144281, which the rebuilds at b5f6e71 and 6b52fd0
reproduced byte for byte; the top's is that of 17266a8, after the six top
trials below. The patched
netlists are the released synthesis of the patched copy (4d81193). Timing
in the flow is on the kit's Liberty 0.1.4; "fresh extraction" figures come
from eco/eco_check.tcl, which times the start and the ECO layout each in a
session of its own.

The patch
---------

scripts/eco_patch.py compared every register's next state, every clock
gate's enable, every macro input and every output port of the routed 1.3
netlist with the patched netlist, over 16,384 random patterns of the
matching leaves.

.. list-table::
   :header-rows: 1

   * - figure
     - core
     - top
   * - points compared
     - 7,659
     - 5,032
   * - registers whose next state changed
     - 320, all in the lanes: min1, min2, min_position and row_min1,
       row_min2, row_position
     - 18 found by the comparison: job word bits 7 and 8 of the four
       cores' out and spare words and of the dispatcher's stage word; 18
       more named by hand (top trial 5)
   * - new registers
     - 34: u_control.offset_code[1:0] and a 2-bit offset_copy in each lane
     - 14: u_controller.offset_register[1:0], four core records and two
       slot records of 2 bits
   * - cells copied from the patched netlist
     - 2,096 and 32 tie cells
     - 752 (63 in the first trials)
   * - old nets reused in place of logic
     - 140
     - none (52 in the first trials)
   * - dead cells removed
     - 1,383
     - 150 (47 in the first trials)

The core copies far more than the plan's few hundred cells. The candidate
feeds every lane's compare-select, whose cones are new functions down to
the lanes' registers and cannot reuse old nets. The removed cones are
about the same size, so the core gains 974 cells in all.

Core trials
-----------

1. New cells started at the mean of all pins of the nets they touch, and
   were repaired on placement estimates. Placed -2.894 ns, repaired
   +0.459 ns, but -1.22 ns once routed. The worst path (lane 7,
   extrinsic[7] to min_position[2]) ran through x1 cells spread over
   400 um, with nets routed up to 3.4 times their bounding box in the
   crowded lane band (eco_net_1830: 508 um for 148 um). A lane's control
   inputs reach every lane, and their pull put the cones in the middle of
   the band. The routed repair then added 835 hold buffers on nets of the
   start layout.
2. Only nets of 10 pins or fewer pull a new cell; the new nets are routed
   globally before timing, and repair aims at 0.3 ns of setup on those
   parasitics. Placed -0.634 ns, repaired +0.439 ns, routed +0.456 ns. The
   routed repair, free to touch any net, still added 888 hold buffers on
   start paths whose hold had read just over 0.1 ns in 1.3.
3. The routed repair holds every start cell and every net whose pins the
   ECO left alone: it added nothing (hold +0.108 ns). The clocks of 581
   start registers moved by more than 10 ps, up to +36 ps: each new leaf
   buffer, a copy of the nearest leaf's buffer, had been placed at the new
   flop, and a buf_16 input adds 16 fF to its parent.
4. New leaf buffers are buf_4 (3.5 fF), beside the leaf they copy. Up to
   +35.9 ps, 525 registers over 10 ps. By parent net, the shift is +19 to
   +36 ps under the parents that gained a buffer and +12 to +24 ps under
   eight parents that did not: the 3,000 rewired nets in the lane band load
   its clock wires by coupling, and the router moved 29 clock nets it did
   not need to. The bound of 1.2's hold ECO (10 ps) cannot hold for an ECO
   of this size in the lane band, so the ECO check bounds the change at
   40 ps and sign-off judges the timing.
5. The core's first whole sign-off run stopped at electrical: two new leaf
   buffers under clknet_7_14__f_core_clk gave it 9 loads against the
   Liberty limit of 8. New leaf buffers now go under a parent with fewer
   than 8 loads. This is the layout of record.

Top trials
----------

1. The scan chain trace stopped at an inverter pair that repair had put
   on a scan path; it now passes inverters.
2. The edit's check failed: the top's tree is built of inverter pairs, so
   a buf_4 leaf clocked the record flops on the wrong edge. The new leaf
   keeps the polarity of the leaf it copies (inv_4 under an inverter).
3. The staging records' offset flops, placed by their data, sat 745 to
   779 um from their slot gate's leaves. A flop behind a clock gate now
   goes beside its branch's nearest leaf; they joined existing leaves 7 to
   57 um away.
4. The routed repair read hold -1.80 ns at scan_head_7/SCD, where a fresh
   session reads +0.105 ns: the script had set the modes up twice. It now
   does so once.
5. Sign-off's equivalence (in the first whole top run, stopped) and the
   equivalence checker both found 16 registers of the parser whose next
   state differs from the patched netlist: u_parser.bad, event_valid,
   event_code and event_tag. They see BAD_CONFIG, which changes for
   address 0x44 only when bits 34:2 of the value are zero, and random
   patterns never give 33 zero bits: the comparison called them unchanged,
   and the copy of offset_register's cone reused the old BAD_CONFIG net.
   The offset run failed on that netlist too (legal 0x44 writes refused).
   The top's edit now names those registers (and frame_b[13:10], which
   sign-off's RTL check also listed) with ``--force-changed`` and reuses no
   old net (``--no-reuse``): 752 cells copied, 150 removed.
6. That layout failed sign-off's setup by 0.064 ns (u_parser.head_index[2]
   to g_core[2].u_load.out_data[7]), while the flow read +0.55 ns: the
   copied nand4_1 drove 130 fF at a 2.3 ns slew, and a path of such weak
   drivers moves with every difference between extractions. The top's
   repair now holds its new nets to 0.75 ns of slew and aims at 0.5 ns of
   setup on global-route parasitics. This is the layout of record:
   sign-off setup +0.556 ns, hold +0.105 ns.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - core
     - top
   * - start cells
     - 34,996
     - 21,090
   * - cells added by the edit / by repair / in all
     - 2,162 / 188 at placement, 0 routed / 2,357
     - 766 / 145 at placement, 11 routed / 924
   * - start cells removed / moved or resized
     - 1,383 / 0
     - 150 / 0
   * - new leaf buffers
     - 7 (buf_4)
     - 2 (one buf_4, one inv_4)
   * - new flops on existing leaves
     - 0 (the lane band's core_clk leaves are all full)
     - 10
   * - timing at placement, global route parasitics: before / after repair
     - -0.638 / +0.436 ns
     - +0.073 / +1.957 ns
   * - nets rewired and routed again
     - 3,005
     - 1,352
   * - untouched nets that the router moved (scripts/eco_moved_nets.py)
     - 410 of 33,212, 29 of them clock nets
     - 292 of 20,416, 27 of them clock nets
   * - detailed route violations at the end / antenna violations
     - 0 / 0
     - 0 / 0
   * - fresh extraction, start: setup / hold
     - +0.447 / +0.119 ns
     - +2.702 / +0.105 ns
   * - fresh extraction, ECO: setup / hold
     - +0.452 / +0.104 ns
     - +1.040 / +0.111 ns
   * - register clock arrival change
     - -1.6 to +37.3 ps
     - 0.0 to +31.0 ps
   * - scan chains (start + added)
     - 0: 3,273 + 24, 1: 3,273 + 10
     - 0: 3,302 + 14
   * - the edit's check on the final netlist (random patterns)
     - pass, 14,273 points
     - pass
   * - the equivalence checker, final netlist against the patched RTL
     - equivalent (exit 0)
     - equivalent (exit 0)

The new paths at placement, on global route parasitics, are no worse than
+1.60 ns at the core (lane 12's min2). The core's worst path after the ECO
is 1.3's own (u_msg read), so setup moved from +0.447 to +0.452 ns. At the
top, setup fell from +2.702 to +1.040 ns on the copied parser and job word
cones, which reach all four cores' load channels.

The core's abstract is 1.3's but for the antenna figures of scan_en, whose
net gained the new scan flops: gate area 0.7254 to 0.9386 um2, which only
lowers the ratio of the top's wire to it.

Sign-off on the core ECO layout, ``--only slack,electrical,frozen`` on
0.1.4: all pass, setup +0.443 ns (func, slow), hold +0.101 ns (fast); frozen
with 41 added clock-tree cells and 1,383 removed cells excepted,
cells_added 2,357, cells_removed 1,383, cells_resized 0, cells_moved 0,
nets_rerouted 4,795.
