layout-15-1: trials of the 1.5 clock, scan and spare changes
============================================================

The fixes of the plan (doc/plan.rst, Release 1.5, Hold padding and Clock)
were first tried on copies of the 1.3 layouts' placed databases, with the
1.3 netlists or the 1.4 patched netlist, and then on the 1.5 netlists in
build/. Padding is counted by instance (cells named ``hold<N>``) in each
final netlist, with the LEF's cell areas; the targets are half of 1.4's
(core 1,139 cells and 8,887 um2, top 1,155 and 11,457 um2).

Core
----

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - leads at slow (u_ctrl, u_msg, u_post_hi, u_post_lo)
     - padding, cells / um2
   * - 1.4 (hold-15-1)
     - none
     - 0.68, 0.96, 0.82, 1.02 ns
     - 2,278 / 17,774
   * - 1
     - chains ordered by leaf after the tree (4,401 to 1,081 hops across
       leaves)
     - 0.75, 0.94, 0.77, 0.97
     - 1,427 / (area not counted)
   * - 2
     - leads 0.95 / 1.05 / 1.1 ns, nearest net
     - 0.94, 1.21, 0.76, 0.95
     - 1,171 / (area not counted)
   * - 3
     - the leads as floors
     - as trial 2 (the same nets)
     - as trial 2
   * - 4
     - buf_16 branches every 800 um
     - 1.06, 1.21, 0.82, 0.95
     - 1,138 / 9,297
   * - 5
     - registers held back 0.28 ns at the port (three buf_8)
     - 1.07, 1.23, 1.15, 1.10
     - 558 / 4,086
   * - C1 (1.5 netlist)
     - spares added
     - 1.01, 1.18, 1.10, 1.15
     - 1,101 / 8,448
   * - C2
     - within windows of twelve leaves the latest leaf first
     - as C1
     - 1,015 / 7,782; sign-off's clock skew 0.150 ns
   * - C3
     - tree builder's skew bound 0.25 to 0.08 ns, registers still held back
     - 1.15, 1.26, 1.16, 1.30
     - 850 / 6,554; register latency 2.21 ns at slow
   * - C4
     - no hold-back: the deeper tree gives the leads alone
     - 1.15, 1.26, 1.14, 1.28
     - 988 / 7,542; latency 1.93 ns; the layout of record

Trial 1 alone took the scan hops from 1,479 to 259 cells, and the SRAM
inputs then carried most of what was left. The leads are bounded by the
tree's reach: a branch from the port reached u_post_hi no earlier than
0.83 ns at slow, so its lead stayed near 0.8 ns until the registers were
held back (trial 5) or the tree grew deeper (C3, C4). With the spares the
scan hops between gated leaves came back (611 cells in C1), most of them
padded by the routed repair up to its reserve; taking the latest leaf first
within a window cut them to 508 (C2). C4 keeps 657 cells on scan hops, 154
on register inputs and 166 on u_post_hi's inputs, which still need padding
at fast.

Top
---

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - padding, cells / um2
     - global route overflow (final report)
   * - 1.4 (hold-15-1)
     - none
     - 2,310 / 22,914
     - 5
   * - T1 (1.3 netlist, 1.3 core views)
     - chains by leaf, core pins on branches of their own, four buffers
       of register delay; the core latency given by hand
     - 1,677 / 18,443
     - 60
   * - T2
     - as T1 without the core pin branches and register delay
     - not routed
     - 10
   * - M1 (1.5)
     - the core latency from the views (1.698 ns, 0.2 ns low)
     - 1,155 / 14,047
     - 62
   * - M2
     - latency taken on the placement estimate (1.925 ns); west capture
       leaves, link_clk delay, staging SRAM within 400 um, spares 60 um off
       the staging SRAMs
     - 1,173 / 16,184
     - 39
   * - M3
     - link_clk and raw tck aligned with delay cells and buffers
     - 1,163 / 16,132
     - 68
   * - M4
     - link_clk and raw tck as in 1.4; the layout of record
     - 1,079 / 11,672
     - 50

The core pin branches and register delay raised the top's overflow from
about 10 to 60 tracks in T1 against T2, in the band west of the staging
SRAMs, where the staging SRAMs' data nets and the cores' load channels
cross. With the 1.5 core (latency 1.92 ns) the tree builder itself delays
the top's registers to 3.18 ns (2.54 ns in 1.4), since it balances them
with the cores' registers through the views, and the cores come within
-0.06 to +0.11 ns of the top's mean before any branch. The link_clk tree
and raw tck branch then sit 0.4 to 1.2 ns ahead of core_clk in shift,
which M3 aligns at slow. That was wrong for shift: the classification of
M3's final layout (make hold-classes) put 435 cells on paths from the west
ports into the capture registers, which the link_clk delay had moved 1.8 ns
later in shift at slow, and 302 on paths from core_clk into link_clk
registers. M4 leaves the link_clk tree and raw tck branch as 1.4 had them
and keeps the rest: 1,079 padding cells and 11,672 um2, 47% of 1.4's count
and 51% of its area, 215 um2 over the area target. Its largest classes are
ports into registers (212 cells, func and shift at fast), link_clk into
core_clk registers in shift (158) and the staging SRAMs' BIST data (122).
Global route ends with 50 tracks of overflow in M4's final report, where
1.4's read 5.

What was not run
----------------

The top trials were not timed by sign-off but for M3 (``signoff run
--only slack,electrical,clocks``, all passing); no trial was run on 0.1.3.
The counts of the trials come from a netlist trace of the final netlists;
M3, M4 and C4 were also classified with ``make hold-classes`` (hold-15-2),
whose counts agree.
