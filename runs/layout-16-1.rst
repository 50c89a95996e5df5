layout-16-1: the 1.6 layouts, from the first to the one of record
=================================================================

Release 1.6 is laid out afresh from its RTL with the 1.5 flow. Four layouts
were built; the first went through a whole clean-checkout sign-off, which
found the one miss that the others mend.

A: the 1.5 flow on the 1.6 RTL (cfca611)
----------------------------------------

The first build stopped in the top's scan stitch: the TAP no longer reads
its reset synchronizer, so the floorplan's dead-logic removal took both of
its flops, and the chain ends had no reset to take. The floorplan hook now
holds them (dont_touch) until the stitch (5a2b2c6). Then both levels
built, and ``make signoff SIGNOFF_THREADS=10 SIGNOFF_FLAGS=--record`` from a
clean checkout of cfca611 (1 h 33 min) gave::

   SIGNOFF PASS ldpc_core: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS seashore_ldpc: 30 passed; not applicable: frozen, rebuilt, faults, record
   FAIL  reach: farthest of 34,447 logic cells 236.7 um from a cluster's centre (at most 200): rebuffer3277 at 1694.2 1442.1 um
   SPARES FAIL ldpc_core
   own checks: 9 passed, 1 failed

Both levels passed every sign-off check, the kit's extra DRC rules
included (the top's DRC ended 38 min into its run), and nine own checks passed, but
own-spares failed in the core. Its clusters covered the cells placed at
global placement, and repair later buffered a long wire through the empty
rows at the core's east edge, 237 um from the nearest cluster. Layout A is
not the layout of record; its figures stand in the table below.

B: core clusters over every row (f808081)
-----------------------------------------

The core's clusters now cover every row, as the top's always have: 44
clusters and 616 gates where A had 36 and 504, the farthest logic cell
166.5 um from a cluster. The top was built again on the new core's views.
Its quick run failed electrical: trst_n met a flop with no buffer between.
Port buffering had refused trst_n (RSZ-0085) because the synchronizer's
flops on its fanout were still dont_touch, and in A repair's load split had
happened to take every load.

C: synchronizer released after the floorplan
--------------------------------------------

The hook that applies the TAP's floorplan fix now clears dont_touch at the
end of the floorplan, before port buffering, and trst_n gets its buffer.
The quick run then failed fanout: clock buffer clkbuf_6_1_0__00263_ drove
10 loads against Liberty's 8. The clock repair step that moves the west
capture leaves up the tree had hung all nine of them on one net, a latent
fault of the 1.5 script that no earlier layout had met.

D: capture leaves within the fanout limit (435017d), of record
--------------------------------------------------------------

A capture leaf moves up only to a net with fewer than 8 loads. Seven leaves
went to clknet_6_1_0 as before and two to clknet_4_0_0, 0.12 and 0.09 ns
ahead of the target where they would otherwise have been 0.06 ns behind.
The quick runs (``--only slack,electrical,clocks``) of the core and top pass,
and own-spares passes at both levels.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.5 (core-signoff-15-1, M4)
     - A
     - D
   * - core setup / hold (sign-off, 0.1.4)
     - +0.865 / +0.146 ns
     - +0.810 / +0.131 ns
     - +0.745 / +0.127 ns
   * - core clock latency / skew at slow
     - 1.940 / 0.159 ns
     - 1.668 / 0.114 ns
     - 1.598 / 0.111 ns
   * - top setup / hold
     - +1.856 / +0.108 ns
     - +1.679 / +0.110 ns
     - +2.491 / +0.112 ns
   * - core spares: clusters, gates, farthest logic cell
     - 30, 420, 184.3 um
     - 36, 504, 236.7 um
     - 44, 616, 166.5 um
   * - top spares: clusters, gates, farthest logic cell
     - 58, 812, 171.6 um
     - 58, 812, 168.7 um
     - 58, 812, 167.5 um
   * - hold padding, core: cells / um2
     - 988 / 7,542
     - 1,016 / 8,805
     - 897 / 7,958
   * - hold padding, top: cells / um2
     - 1,079 / 11,672
     - 914 / 11,516
     - 1,512 / 16,110
   * - global route overflow, top (final congestion report)
     - 50
     - 71
     - 95

The padding comes from ``make hold-classes`` on each layout (hold-16-1
holds D's classes). D's top padding is the largest since 1.4: 304 cells sit
on paths between registers on different gated branches of the core_clk tree
(classes register gate to gate and logic between them), which A's tree did
not have, and the port-to-register class grew from 66 to 171 cells, where
two capture leaves now come early. These are tree placements, not a function of the
RTL; we did not iterate on them for 1.6, and the top's padding and overflow
targets stay open in signoff/pending with both layouts' figures.
