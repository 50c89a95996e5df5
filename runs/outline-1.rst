outline-1: the release 1.1 outline at placement and global route
===================================================================

The 1.1 outline (doc/plan.rst, Outline of release 1.1) was built from the
same frozen RTL and judged against release 1.0 at placement and global
route before any sign-off run. The 1.0 figures come from the databases of
signoff-clean-1 (78327ac), timed again with the same report scripts; the
1.1 figures from commits 7e2a39e (core) and 5512bf9 (top).

Core at placement and global route
----------------------------------

Placement is timed on the flow's placement estimate, slow corner, func
mode, with 5% OCV. The path figures are the worst setup slack from the
posterior SRAMs to their capture registers, from u_msg to its capture
registers, and from the load channel's ports (``ld_*``).

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 (1,640.00 x 2,052.54 um)
     - 1.1 (1,725.44 x 1,950.48 um)
   * - starting utilization
     - 52.0%
     - 52.0%
   * - setup WNS at placement (u_msg read path)
     - +0.949 ns
     - +0.937 ns
   * - posterior read across the south row
     - +2.283 ns
     - +2.101 ns
   * - load channel from the port window
     - +4.204 ns
     - +4.464 ns
   * - SRAM input hold before repair, slow / fast
     - -0.701 / -0.290 ns
     - -0.713 / -0.295 ns
   * - global route: first overflow, last overflow
     - 2,381 / 1 tracks
     - 2,399 / 1 tracks
   * - global route: tightest area
     - 89% of capacity
     - 92% of capacity
   * - global-route wirelength
     - 2,788,570 um
     - 2,790,520 um
   * - ports, west to east
     - 35.52 to 392.64 um, clock at 212.16 um
     - the same

The wider core changes little. The posterior read loses 0.18 ns (worst
endpoint u_post_lo.rdata[30]) and the load channel gains 0.26 ns; both keep
over 2 ns. The
u_msg read path still binds. Congestion over the logic band is as in 1.0.

The SRAM clock leads and hold after routing, on the flow's extraction:

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 slow / fast
     - 1.1 slow / fast
   * - u_msg clock lead
     - 0.805 / 0.344 ns
     - 0.707 / 0.298 ns
   * - u_ctrl clock lead
     - 0.725 / 0.329 ns
     - 0.636 / 0.301 ns
   * - u_post_lo / u_post_hi clock lead
     - 0.842, 0.768 / 0.360, 0.335 ns
     - 0.735, 0.768 / 0.314, 0.330 ns
   * - setup WNS
     - +1.624 ns / +3.901 ns
     - +1.533 ns / +3.962 ns
   * - hold WNS
     - +0.084 ns / +0.053 ns
     - +0.147 ns / +0.080 ns

The leads are about 0.1 ns shorter at slow, because the shorter core puts
the north SRAMs nearer the tree's root. The hold figures of 1.1 include the
new repair on the routed layout.

Hold repair on the routed core
------------------------------

The core's detailed routing now ends in the same hold repair as the top's
(tools/routed_hold_eco.tcl): hold is timed on the layout extracted with the
kit's rules and the LEF's cut resistances, in func and shift at slow and
fast, and repaired to 0.1 ns::

   hold_eco: before repair, func hold 0.0828 ns, setup 1.5588 ns
   [INFO RSZ-0032] Inserted 1466 hold buffers.
   hold_eco: after repair, func hold 0.1223 ns, setup 1.5586 ns

That is 1,466 buffers a core, about 4% more cells, for 0.04 ns of hold at
the worst endpoint. The flow's repairs before routing had left many
endpoints a little under 0.1 ns once extracted, which is why the count is
high; sign-off's figure is in core-signoff-4.

Top at placement and global route: a failed band
------------------------------------------------

The first 1.1 top took the band between the core rows from the top's cells
alone, which gave 75 rows (283.50 um) against 1.0's 79, because the band is
wider. Placement passed, but global routing ended with ten times 1.0's
overflow:

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 (band 298.62 um)
     - 1.1, band 283.50 um
     - 1.1, band 302.40 um
   * - space under the staging SRAMs
     - 87 um
     - 72 um
     - 91 um
   * - global route, last overflow
     - 293 tracks
     - 2,838 tracks
     - 44 tracks
   * - tightest area
     - 97% (1,138, 2,261)
     - 119% (1,123, 2,189), 0.2% of the die over 100%
     - 97% (1,123, 2,160)
   * - global-route wirelength
     - 2,773,097 um
     - 2,839,457 um
     - 2,760,871 um
   * - router violations, first / last pass
     - 232 / 0
     - 1,037 / 0
     - 862 / 0
   * - die
     - 4,604.32 x 4,605.76 um
     - 4,413.28 x 4,386.52 um
     - 4,415.20 x 4,405.42 um

Grouping the congestion report's edges by 200 x 100 um tiles put 2,422 of
the 2,838 tracks in x = 800 to 1,600 um, y = 2,000 to 2,200 um: the strip
between the south cores' top edge (2,052.54 um) and the staging SRAMs'
bottom edge, along which run the load channel of u_core2, the SRAMs' own
pins, which face south, and the band's east-west traffic. The nets named
there are u_load.out_data of core 2 and u_stage1's address, data and mask
registers. The fix is a floor on the band's height: the SRAMs' height, their
20 um gap and a 90 um channel under them (flow/seashore_ldpc/floorplan.tcl),
which binds at 80 rows and added 19.12 um to the die's height. The detailed
router had closed the 75-row layout too, but we did not take a layout with
that overflow to sign-off.

The rest of the top judged at placement (func view, slow, 5% OCV): core_clk
setup +1.779 ns (1.0 at the same stage +1.757 ns), link_clk +3.351 ns, tck
+3.022 ns. The north stream region (440 cells) sits at 3,651 to 4,251 um,
inside the 684.16 um column, with the out_* pins above it. The keep-out
(764.16 x 1,528.00 um, 6.0%) is blocked on Metal1 to TopMetal1 and empty
below TopMetal2. The TopMetal1 spines needed one more change: their pitch is
a whole fraction of the core's width plus its channel, and 1,765.44 / 29 =
60.877 um is off the manufacturing grid (PDN-0191), so the script now takes
the nearest count that lands on it (32, 55.17 um). Hold repair on the routed
top went from +0.0705 to +0.1008 ns with 431 buffers (1.0: +0.0167 to +0.1021
ns, 541 buffers).

Not run here: sign-off. The whole runs are core-signoff-4 and
top-signoff-4.
